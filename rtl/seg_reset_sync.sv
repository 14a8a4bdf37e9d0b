// Reset synchronizer

module seg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Sample the pin on two flip-flops, so assertion and release both land on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Let scan drive the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
