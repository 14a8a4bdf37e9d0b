// Reset control

module seg_reset_ctrl (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  input  logic edit_ready,
  output logic core_rst,
  output logic axi_rst,
  output logic part_rst_n,
  output logic core_active,
  output logic core_active_next
);

  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic ready_seen_low;

  // Synchronize both reset pins
  seg_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  seg_reset_sync u_axi_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n_sync)
  );

  // Register the core reset and the partition reset
  always_ff @(posedge clk) begin
    core_rst <= ~core_rst_n_sync;
    part_rst_n <= ~core_rst;
  end

  // Register the AXI reset
  always_ff @(posedge axi_clk) begin
    axi_rst <= ~axi_rst_n_sync;
  end

  // Wait for the edit to drop cfg_ready and raise it again, because its own reset lags core_rst by two registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_seen_low <= 1'b0;
    end else if (!edit_ready) begin
      ready_seen_low <= 1'b1;
    end
  end

  // Lower core_active on the edge that raises core_rst
  assign core_active_next = core_rst_n_sync & ~core_rst & ready_seen_low & edit_ready;

  always_ff @(posedge clk) begin
    core_active <= core_active_next;
  end

endmodule
