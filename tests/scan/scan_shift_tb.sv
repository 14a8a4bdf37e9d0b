// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int SCAN_WIDTH = 8;
  parameter int PATTERN_BITS = 512;
  parameter int MAX_LENGTH = 4096;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int WALK_BITS = 32;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
`ifdef SCAN_AXI_CLK
    .axi_clk   (clk),
    .axi_rst_n (rst_n),
`endif
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain table: port bit, length and inversions of each chain
  int chain_count;
  int chain_port [SCAN_WIDTH];
  int chain_length [SCAN_WIDTH];
  int chain_inversions [SCAN_WIDTH];
  logic pattern [SCAN_WIDTH][PATTERN_BITS];
  int checked [SCAN_WIDTH];
  int mismatches [SCAN_WIDTH];

  task automatic read_chains(input string path);
    int file;
    int port;
    int length;
    int inversions;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open chain table %s", path);
      $display("scan shift: FAIL");
      $finish;
    end
    chain_count = 0;
    while ($fscanf(file, "%d %d %d", port, length, inversions) == 3) begin
      if (port < 0 || port >= SCAN_WIDTH || length < 1 || length > MAX_LENGTH) begin
        $display("scan: bad chain table entry %0d %0d %0d", port, length, inversions);
        $display("scan shift: FAIL");
        $finish;
      end
      chain_port[chain_count] = port;
      chain_length[chain_count] = length;
      chain_inversions[chain_count] = inversions;
      chain_count++;
    end
    $fclose(file);
  endtask

  // Walk a one through zeros and a zero through ones, then a pseudo-random stream from a 16-bit LFSR
  task automatic make_pattern(input int chain);
    logic [15:0] lfsr;
    lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (bit_index < WALK_BITS) begin
        pattern[chain][bit_index] = (bit_index == 3 + chain % 8);
      end else if (bit_index < 2 * WALK_BITS) begin
        pattern[chain][bit_index] = (bit_index != WALK_BITS + 3 + chain % 8);
      end else begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end
  endtask

  string chains_path;
  string level;
  int longest;
  int bit_index;
  int failures;
  logic expected;
  logic observed;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("scan: no +chains=<table>");
      $display("scan shift: FAIL");
      $finish;
    end
    if (!$value$plusargs("level=%s", level)) begin
      level = "design";
    end
    read_chains(chains_path);
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      make_pattern(chain);
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    $display("scan: shifting %0d bits through %0d chains, %0d cycles with scan_en and test_mode high",
             PATTERN_BITS, chain_count, longest + PATTERN_BITS);
    $fflush();

    // Shift: sample scan_out and drive scan_in while the clock is low, flops capture at the rising edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < chain_count; chain++) begin
        bit_index = cycle - chain_length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ chain_inversions[chain][0];
          observed = scan_out[chain_port[chain]];
          checked[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("scan: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b",
                       chain_port[chain], bit_index, cycle, observed, expected);
            end
            mismatches[chain]++;
          end
          if (bit_index == PATTERN_BITS - 1) begin
            $display("scan: chain %0d length %0d: %0d bits checked, %0d mismatches, %s",
                     chain_port[chain], chain_length[chain], checked[chain], mismatches[chain],
                     mismatches[chain] == 0 ? "pass" : "FAIL");
            $fflush();
          end
        end
        scan_in[chain_port[chain]] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      #(SHIFT_PERIOD / 4);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      if (cycle % 256 == 255) begin
        $display("scan: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    // Verdict
    failures = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failures++;
      end
    end
    if (chain_count == 0) begin
      failures = 1;
    end
    $display("scan shift %s: %s, %0d of %0d chains failed", level,
             failures == 0 ? "PASS" : "FAIL", failures, chain_count);
    $finish;
  end

endmodule
