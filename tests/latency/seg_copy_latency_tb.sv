// Copy issue to east edge latency

`timescale 1ns/1ps

module seg_copy_latency_tb;

  localparam real PERIOD_NS = 0.94118;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [15:0] REG_DEST_ENABLE = 16'h0010;
  localparam logic [15:0] REG_TBL_CTRL = 16'h0080;
  localparam logic [15:0] REG_TBL_INDEX = 16'h0084;
  localparam logic [15:0] REG_TBL_DATA0 = 16'h0088;
  localparam logic [15:0] REG_TBL_DATA1 = 16'h008C;
  localparam int DEST_EAST = 5;
  localparam int DEST_WEST = 37;
  localparam int GROUP = 9;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    $display("[%0d] ERROR %s", cycle, text);
    errors++;
  endtask

  // Time each copy from its issue register to the egress register
  int issue_cycles [$];
  int issued;
  int delivered;
  int latency_max;
  int latency_min;

  always @(negedge clk) begin
    if (dut.hq_valid === 1'b1 && dut.hq_skip === 1'b0) begin
      issue_cycles.push_back(cycle);
      issued++;
    end
    if (eg_valid === 1'b1) begin
      if (issue_cycles.size() == 0) begin
        fail("eg_valid with no copy issued");
      end else begin
        int latency;
        latency = cycle - issue_cycles.pop_front();
        delivered++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_min == 0 || latency < latency_min) begin
          latency_min = latency;
        end
      end
    end
  end

  // Step to the falling clk edge before a rising axi_clk edge
  task automatic axi_step();
    do begin
      @(negedge clk);
    end while (axi_clk != 0);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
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
      address_done |= axi_awready;
      data_done |= axi_wready;
      axi_step();
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      if (++waited > 1000) begin
        fail($sformatf("write to %04x not taken", addr));
        return;
      end
    end
    axi_bready = 1;
    while (!axi_bvalid) begin
      axi_step();
      if (++waited > 2000) begin
        fail($sformatf("write to %04x not answered", addr));
        return;
      end
    end
    if (axi_bresp != 2'd0) begin
      fail($sformatf("write to %04x answered %0d", addr, axi_bresp));
    end
    axi_step();
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data);
    int waited;
    axi_step();
    axi_arvalid = 1;
    axi_araddr = addr;
    waited = 0;
    while (!axi_arready) begin
      axi_step();
      if (++waited > 1000) begin
        fail($sformatf("read of %04x not taken", addr));
        return;
      end
    end
    axi_step();
    axi_arvalid = 0;
    axi_rready = 1;
    while (!axi_rvalid) begin
      axi_step();
      if (++waited > 2000) begin
        fail($sformatf("read of %04x not answered", addr));
        return;
      end
    end
    data = axi_rdata;
    axi_step();
    axi_rready = 0;
  endtask

  // Write one copy-list descriptor and wait for the table access to finish
  task automatic write_list(input int index, input logic [63:0] descriptor);
    logic [31:0] status;
    axi_write(REG_TBL_DATA0, descriptor[31:0]);
    axi_write(REG_TBL_DATA1, descriptor[63:32]);
    axi_write(REG_TBL_INDEX, 32'(index));
    axi_write(REG_TBL_CTRL, 32'h100);
    repeat (100) begin
      axi_read(REG_TBL_CTRL, status);
      if (!status[31]) begin
        return;
      end
    end
    fail("copy-list write never finished");
  endtask

  task automatic give_credits(input int dest, input int count);
    repeat (count) begin
      @(negedge clk);
      eg_credit_valid = 1;
      eg_credit_dest = 8'(dest);
    end
    @(negedge clk);
    eg_credit_valid = 0;
  endtask

  // Send one packet of full cells, one beat per cycle when in_ready allows
  task automatic send_packet(input logic [31:0] tag, input int cells);
    for (int beat = 0; beat < 2 * cells; beat++) begin
      in_valid = 1;
      in_sop = beat == 0;
      in_eop = beat == 2 * cells - 1;
      in_empty = 5'd0;
      in_tag = tag;
      for (int w = 0; w < 8; w++) begin
        in_data[32*w +: 32] = {tag[7:0], 8'(beat), 16'(w)};
      end
      while (!in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
  endtask

  initial begin
    logic [63:0] descriptor;
    int waited;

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
    errors = 0;

    // Reset both domains and wait for initialization
    $display("latency: reset");
    rst_n = 0;
    axi_rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    waited = 0;
    while (!eg_active) begin
      @(negedge clk);
      if (++waited > 2000) begin
        $display("latency: ERROR eg_active never rose");
        $display("LATENCY FAIL");
        $finish;
      end
    end
    $display("latency: core active at cycle %0d", cycle);

    // Enable two destinations, list them in one group and give them credit
    axi_write(REG_DEST_ENABLE + 16'(4 * (DEST_EAST / 32)), 32'd1 << (DEST_EAST % 32));
    axi_write(REG_DEST_ENABLE + 16'(4 * (DEST_WEST / 32)), 32'd1 << (DEST_WEST % 32));
    descriptor = 64'h8000_0000_0000_0000;
    descriptor[8:0] = {1'b1, 8'(DEST_EAST)};
    descriptor[17:9] = {1'b1, 8'(DEST_WEST)};
    write_list(GROUP, descriptor);
    give_credits(DEST_EAST, 8);
    give_credits(DEST_WEST, 8);
    $display("latency: configured at cycle %0d", cycle);

    // Send two unicast packets and one multicast packet back to back
    send_packet(32'(DEST_EAST), 3);
    send_packet(32'(DEST_WEST), 2);
    send_packet(32'h8000_0000 | 32'(GROUP), 2);
    $display("latency: packets sent at cycle %0d", cycle);

    // Wait for every copy cell to leave
    waited = 0;
    while (delivered < 9 || issue_cycles.size() != 0) begin
      @(negedge clk);
      if (++waited > TIMEOUT_CYCLES) begin
        fail($sformatf("%0d of 9 copy cells left, %0d issued", delivered, issued));
        break;
      end
    end
    repeat (20) @(negedge clk);
    if (issue_cycles.size() != 0) begin
      fail($sformatf("%0d issued copies never left", issue_cycles.size()));
    end

    $display("latency: %0d copies issued, %0d left the east edge", issued, delivered);
    $display("FIGURE copy_latency_min_cycles %0d", latency_min);
    $display("FIGURE copy_latency_max_cycles %0d", latency_max);
    if (errors == 0 && delivered == 9) begin
      $display("LATENCY DONE");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
