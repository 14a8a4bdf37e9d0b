// Four-state check of the top's control outputs

`timescale 1ns/1ps

module seg_top_xcheck_tb;

  localparam real PERIOD_NS = 0.94118;
  localparam int RESET_CYCLES = 16;
  // Both resets act within three cycles of their own clock, so check from four axi_clk cycles on
  localparam int CHECK_FROM = 8;
  localparam int IDLE_CYCLES = 300;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CREDIT_LIMIT = 16'h000C;
  localparam logic [15:0] REG_DEST_ENABLE = 16'h0010;
  localparam logic [15:0] REG_TBL_CTRL = 16'h0080;
  localparam logic [15:0] REG_TBL_INDEX = 16'h0084;
  localparam logic [15:0] REG_TBL_DATA0 = 16'h0088;
  localparam logic [15:0] REG_UNMAPPED = 16'h0100;
  localparam int DEST = 3;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic in_sop;
  logic in_eop;
  logic [4:0] in_empty;
  logic [31:0] in_tag;

  logic eg_valid;
  logic [511:0] eg_payload;
  logic [63:0] eg_header;
  logic [31:0] eg_crc;
  logic eg_active;
  logic eg_credit_valid;
  logic [7:0] eg_credit_dest;

  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [47:0] scan_out;

  seg_top dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (48'd0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_empty        (in_empty),
    .in_tag          (in_tag),
    .eg_valid        (eg_valid),
    .eg_payload      (eg_payload),
    .eg_header       (eg_header),
    .eg_crc          (eg_crc),
    .eg_active       (eg_active),
    .eg_credit_valid (eg_credit_valid),
    .eg_credit_dest  (eg_credit_dest),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awprot      (3'd0),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (4'hF),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arprot      (3'd0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // Generate clk, and axi_clk rising with every other clk edge
  initial begin
    clk = 0;
    axi_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      if (clk) begin
        axi_clk = ~axi_clk;
      end
    end
  end

  int cycle;
  int errors;
  int unknowns;
  int checked;
  int copies;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop at the fifth error, since a stuck handshake repeats its time-out
  task automatic fail(input string text);
    $display("[%0d] ERROR %s", cycle, text);
    errors = errors + 1;
    if (errors >= 5) begin
      $display("xcheck: stopped after %0d errors, %0d unknown values", errors, unknowns);
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  // Report an unknown output, the first ten in full
  task automatic unknown(input string name);
    unknowns = unknowns + 1;
    if (unknowns <= 10) begin
      $display("[%0d] X/Z on %s", cycle, name);
    end
  endtask

  // Check every control output between the clock edges
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      checked = checked + 1;
      if ((^in_ready) === 1'bx) unknown("in_ready");
      if ((^eg_valid) === 1'bx) unknown("eg_valid");
      if ((^eg_active) === 1'bx) unknown("eg_active");
      if ((^axi_awready) === 1'bx) unknown("axi_awready");
      if ((^axi_wready) === 1'bx) unknown("axi_wready");
      if ((^axi_arready) === 1'bx) unknown("axi_arready");
      if ((^axi_bvalid) === 1'bx) unknown("axi_bvalid");
      if ((^axi_rvalid) === 1'bx) unknown("axi_rvalid");
      if (eg_valid === 1'b1) begin
        copies = copies + 1;
        if ((^eg_header) === 1'bx) unknown("eg_header");
        if ((^eg_payload) === 1'bx) unknown("eg_payload");
        if ((^eg_crc) === 1'bx) unknown("eg_crc");
      end
      if (axi_bvalid === 1'b1 && (^axi_bresp) === 1'bx) unknown("axi_bresp");
      if (axi_rvalid === 1'b1 && (^axi_rresp) === 1'bx) unknown("axi_rresp");
    end
  end

  // Step to the falling clk edge before a rising axi_clk edge
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    bit address_done;
    bit data_done;
    int waited;
    axi_step();
    axi_awvalid = 1;
    axi_awaddr = addr;
    axi_wvalid = 1;
    axi_wdata = data;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (axi_awready === 1'b1) address_done = 1;
      if (axi_wready === 1'b1) data_done = 1;
      axi_step();
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      waited = waited + 1;
      if (waited > 1000) begin
        fail($sformatf("write to %04x not taken", addr));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    axi_bready = 1;
    while (axi_bvalid !== 1'b1) begin
      axi_step();
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("write to %04x not answered", addr));
        axi_bready = 0;
        return;
      end
    end
    if (axi_bresp !== expected) begin
      fail($sformatf("write to %04x answered %b, expected %b", addr, axi_bresp, expected));
    end
    axi_step();
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expected);
    int waited;
    data = 32'hxxxx_xxxx;
    axi_step();
    axi_arvalid = 1;
    axi_araddr = addr;
    waited = 0;
    while (axi_arready !== 1'b1) begin
      axi_step();
      waited = waited + 1;
      if (waited > 1000) begin
        fail($sformatf("read of %04x not taken", addr));
        axi_arvalid = 0;
        return;
      end
    end
    axi_step();
    axi_arvalid = 0;
    axi_rready = 1;
    while (axi_rvalid !== 1'b1) begin
      axi_step();
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("read of %04x not answered", addr));
        axi_rready = 0;
        return;
      end
    end
    data = axi_rdata;
    if (axi_rresp !== expected) begin
      fail($sformatf("read of %04x answered %b, expected %b", addr, axi_rresp, expected));
    end
    axi_step();
    axi_rready = 0;
  endtask

  // Drive one input to X for a few cycles, to see the check fail
  task automatic inject(input string name);
    $display("xcheck: driving %s to X for 4 cycles", name);
    @(negedge clk);
    if (name == "in_valid") begin
      in_valid = 1'bx;
    end else if (name == "eg_credit_valid") begin
      eg_credit_valid = 1'bx;
    end else if (name == "axi_arvalid") begin
      axi_arvalid = 1'bx;
    end else begin
      fail({"no such input to drive to X: ", name});
    end
    repeat (4) @(negedge clk);
    in_valid = 0;
    eg_credit_valid = 0;
    axi_arvalid = 0;
  endtask

  initial begin
    logic [31:0] data;
    string injected;
    int waited;

    errors = 0;
    unknowns = 0;
    checked = 0;
    copies = 0;
    in_valid = 0;
    in_data = '0;
    in_sop = 0;
    in_eop = 0;
    in_empty = 0;
    in_tag = 0;
    eg_credit_valid = 0;
    eg_credit_dest = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;

    // Hold both resets from power-up
    rst_n = 0;
    axi_rst_n = 0;
    $display("xcheck: both resets low for %0d cycles, outputs checked from cycle %0d", RESET_CYCLES, CHECK_FROM);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;

    // Wait for initialization
    waited = 0;
    while (eg_active !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (eg_active !== 1'b1) begin
      fail("eg_active never rose");
    end
    $display("xcheck: core active at cycle %0d", cycle);

    // Idle, with an unknown input if asked
    if ($value$plusargs("inject_x=%s", injected)) begin
      inject(injected);
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: idle until cycle %0d", cycle);

    // Read and write registers, and read an unmapped address
    axi_read(REG_ID, data, 2'b00);
    if (data !== 32'h5345_4701) begin
      fail($sformatf("ID reads %h", data));
    end
    axi_write(REG_CREDIT_LIMIT, 32'd4, 2'b00);
    axi_read(REG_CREDIT_LIMIT, data, 2'b00);
    if (data !== 32'd4) begin
      fail($sformatf("CREDIT_LIMIT reads %h after writing 4", data));
    end
    axi_read(REG_UNMAPPED, data, 2'b10);
    $display("xcheck: register accesses done at cycle %0d", cycle);

    // Give one destination a template, an enable and credit, then send it a one-cell packet
    for (int w = 0; w < 4; w = w + 1) begin
      axi_write(REG_TBL_DATA0 + 16'(4 * w), 32'h1234_5670 + 32'(w), 2'b00);
    end
    axi_write(REG_TBL_INDEX, 32'(DEST), 2'b00);
    axi_write(REG_TBL_CTRL, 32'h102, 2'b00);
    waited = 0;
    data = 32'h8000_0000;
    while (data[31] !== 1'b0 && waited < 50) begin
      axi_read(REG_TBL_CTRL, data, 2'b00);
      waited = waited + 1;
    end
    if (data[31] !== 1'b0) begin
      fail("template write never finished");
    end
    axi_write(REG_DEST_ENABLE, 32'd1 << DEST, 2'b00);
    @(negedge clk);
    eg_credit_valid = 1;
    eg_credit_dest = 8'(DEST);
    @(negedge clk);
    eg_credit_valid = 0;

    for (int beat = 0; beat < 2; beat = beat + 1) begin
      in_valid = 1;
      in_sop = beat == 0;
      in_eop = beat == 1;
      in_empty = 5'd3;
      in_tag = 32'(DEST);
      for (int w = 0; w < 8; w = w + 1) begin
        in_data[32*w +: 32] = 32'hA5A5_0000 + 32'(16 * beat + w);
      end
      waited = 0;
      while (in_ready !== 1'b1 && waited < 1000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
    end
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    waited = 0;
    while (copies == 0 && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (copies == 0) begin
      fail("the packet's copy never left");
    end
    repeat (50) @(negedge clk);

    $display("xcheck: %0d cycles checked, %0d copy cells, %0d unknown values, %0d other errors", checked, copies, unknowns, errors);
    if (unknowns == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
