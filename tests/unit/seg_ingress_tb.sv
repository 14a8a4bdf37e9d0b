// Ingress unit testbench

`timescale 1ns/1ps

module seg_ingress_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Device under test
  logic accept = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [4:0] in_empty = '0;
  logic [31:0] in_tag = '0;
  logic cell_valid;
  logic cell_ready = 1'b0;
  logic [511:0] cell_data;
  logic [6:0] cell_bytes;
  logic cell_first;
  logic cell_last;
  logic cell_abort;
  logic [31:0] cell_tag;
  logic runt_beat;

  seg_ingress dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // Reference model of the assembly, fed with every beat accepted at the pins
  typedef struct {
    logic [511:0] data;
    logic [6:0] bytes;
    logic first;
    logic last;
    logic abort;
    logic [31:0] tag;
  } cell_t;

  cell_t expected [$];
  int expected_runts = 0;
  int seen_runts = 0;
  int seen_cells = 0;
  int seen_aborts = 0;
  int accepted_beats = 0;
  logic model_open = 1'b0;
  logic model_half = 1'b0;
  logic model_first = 1'b0;
  logic [255:0] model_half_data;
  logic [31:0] model_tag;

  task automatic model_beat(input logic [255:0] data, input logic sop, input logic eop, input logic [4:0] empty, input logic [31:0] tag);
    logic [255:0] masked;
    cell_t item;
    if (sop && model_open) begin
      item = '{data: '0, bytes: 7'd0, first: 1'b0, last: 1'b0, abort: 1'b1, tag: '0};
      expected.push_back(item);
      model_open = 1'b0;
      model_half = 1'b0;
    end
    if (!sop && !model_open) begin
      expected_runts++;
      return;
    end
    if (sop) begin
      model_tag = tag;
      model_first = 1'b1;
      model_open = 1'b1;
    end
    masked = data;
    if (eop) begin
      for (int k = 0; k < 32; k++) begin
        if (k >= 32 - int'(empty)) begin
          masked[8*k +: 8] = 8'h00;
        end
      end
    end
    if (eop || model_half) begin
      item.data = model_half ? {masked, model_half_data} : {256'd0, masked};
      item.bytes = 7'((model_half ? 32 : 0) + (eop ? 32 - int'(empty) : 32));
      item.first = model_first;
      item.last = eop;
      item.abort = 1'b0;
      item.tag = model_tag;
      expected.push_back(item);
      model_first = 1'b0;
      model_half = 1'b0;
      model_open = ~eop;
    end else begin
      model_half_data = data;
      model_half = 1'b1;
    end
  endtask

  // Monitor both ports at mid-cycle
  int cell_ready_pct = 100;
  logic half_rate_sink = 1'b0;
  logic sink_busy = 1'b0;

  // Either a random sink, or one that takes a cell and then rests a cycle like the segmenter
  always @(posedge clk) begin
    sink_busy = cell_valid & cell_ready;
    #1;
    if (half_rate_sink) begin
      cell_ready = ~sink_busy;
    end else begin
      cell_ready = ($urandom_range(99) < cell_ready_pct);
    end
  end

  // The ingress registers accept beside the port
  logic accept_seen = 1'b0;

  always @(posedge clk) begin
    accept_seen <= accept;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        accepted_beats++;
        model_beat(in_data, in_sop, in_eop, in_empty, in_tag);
      end
      if (!accept_seen && in_ready) begin
        fail("in_ready high while accept was low at the last edge");
      end
      if (runt_beat) begin
        seen_runts++;
      end
      if (cell_valid && cell_ready) begin
        cell_t want;
        if (expected.size() == 0) begin
          fail("unexpected cell");
        end else begin
          want = expected.pop_front();
          if (cell_abort != want.abort) begin
            fail($sformatf("abort %0d, expected %0d", cell_abort, want.abort));
          end else if (cell_abort) begin
            seen_aborts++;
            if (cell_first || cell_last) begin
              fail("abort marker with first or last");
            end
          end else begin
            seen_cells++;
            if (cell_data != want.data) begin
              fail("cell data differs");
            end
            if (cell_bytes != want.bytes || cell_first != want.first || cell_last != want.last) begin
              fail($sformatf("bytes %0d first %0d last %0d, expected %0d %0d %0d", cell_bytes, cell_first, cell_last, want.bytes, want.first, want.last));
            end
            if (cell_first && cell_tag != want.tag) begin
              fail($sformatf("tag %08x, expected %08x", cell_tag, want.tag));
            end
          end
        end
      end
    end
  end

  // Offer one beat and hold it until accepted
  int valid_pct = 100;

  task automatic beat(input logic sop, input logic eop, input logic [4:0] empty, input logic [31:0] tag);
    while ($urandom_range(99) >= valid_pct) begin
      in_valid = 1'b0;
      in_data = {8{$urandom}};
      @(posedge clk);
      #1;
    end
    in_valid = 1'b1;
    in_data = {8{$urandom}};
    in_sop = sop;
    in_eop = eop;
    in_empty = eop ? empty : 5'($urandom);
    in_tag = sop ? tag : $urandom;
    forever begin
      logic taken;
      @(negedge clk);
      taken = in_ready;
      @(posedge clk);
      #1;
      if (taken) begin
        break;
      end
    end
    in_valid = 1'b0;
  endtask

  // Send a packet of the given length; a cut packet never sends its end beat
  task automatic packet(input int bytes, input logic cut);
    int beats;
    logic [31:0] tag;
    beats = (bytes + 31) / 32;
    tag = $urandom;
    for (int i = 0; i < beats; i++) begin
      if (cut && i == beats - 1) begin
        break;
      end
      beat(i == 0, i == beats - 1, 5'(beats * 32 - bytes), tag);
    end
  endtask

  task automatic settle();
    repeat (20) @(posedge clk);
    #1;
  endtask

  initial begin
    int start_cycle;
    int start_beats;

    $display("seg_ingress_tb: start");
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #1;

    // Phase 1: every length from 1 to 130 bytes
    for (int n = 1; n <= 130; n++) begin
      packet(n, 1'b0);
    end
    settle();
    $display("  lengths 1 to 130: %0d cells, errors so far %0d", seen_cells, errors);

    // Phase 2: runt beats and cut packets
    beat(1'b0, 1'b0, 5'd0, '0);
    beat(1'b0, 1'b1, 5'd3, '0);
    packet(100, 1'b1);
    packet(64, 1'b0);
    packet(33, 1'b1);
    packet(1, 1'b0);
    packet(70, 1'b1);
    packet(40, 1'b1);
    beat(1'b1, 1'b0, 5'd0, 32'h1234_5678);
    packet(200, 1'b0);
    beat(1'b0, 1'b0, 5'd0, '0);
    settle();
    $display("  runts and cuts: %0d aborts, %0d runts, errors so far %0d", seen_aborts, seen_runts, errors);

    // Phase 3: random gaps and back-pressure
    valid_pct = 70;
    cell_ready_pct = 40;
    for (int n = 0; n < 300; n++) begin
      if ($urandom_range(19) == 0) begin
        beat(1'b0, 1'b0, 5'd0, '0);
      end
      packet($urandom_range(300, 1), $urandom_range(15) == 0);
    end
    valid_pct = 100;
    cell_ready_pct = 100;
    settle();
    $display("  random traffic: %0d cells, %0d aborts, %0d runts, errors so far %0d", seen_cells, seen_aborts, seen_runts, errors);

    // Phase 4: accept low holds the port
    accept = 1'b0;
    fork
      begin
        repeat (30) @(posedge clk);
        #1;
        accept = 1'b1;
      end
      begin
        packet(150, 1'b0);
      end
    join
    settle();
    $display("  accept low: errors so far %0d", errors);

    // Phase 5: full rate, one beat per cycle
    start_cycle = cycle;
    start_beats = accepted_beats;
    for (int n = 0; n < 40; n++) begin
      packet(640, 1'b0);
    end
    $display("  full rate: %0d beats in %0d cycles", accepted_beats - start_beats, cycle - start_cycle);
    if (100 * (accepted_beats - start_beats) < 99 * (cycle - start_cycle)) begin
      fail("ingress below 99% of one beat per cycle");
    end
    settle();

    // Phase 6: full rate into a sink that takes one cell every two cycles
    half_rate_sink = 1'b1;
    start_cycle = cycle;
    start_beats = accepted_beats;
    for (int n = 0; n < 40; n++) begin
      packet(64 * $urandom_range(12, 1), 1'b0);
    end
    $display("  full rate, half-rate sink: %0d beats in %0d cycles", accepted_beats - start_beats, cycle - start_cycle);
    if (100 * (accepted_beats - start_beats) < 99 * (cycle - start_cycle)) begin
      fail("ingress below 99% of one beat per cycle into a half-rate sink");
    end
    settle();

    if (expected.size() != 0) begin
      fail($sformatf("%0d cells never came", expected.size()));
    end
    if (seen_runts != expected_runts) begin
      fail($sformatf("%0d runt pulses, expected %0d", seen_runts, expected_runts));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
