// Edit partition unit testbench

module seg_edit_tb;

  localparam logic [63:0] EMPTY_DESCRIPTOR = 64'h8000_0000_0000_0000;
  localparam int RANDOM_CYCLES = 40000;

  typedef struct {
    logic         hq_valid;
    logic [7:0]   hq_dest;
    logic         hq_first;
    logic         hq_last;
    logic [6:0]   hq_bytes;
    logic         hq_skip;
    logic         cl_valid;
    logic [8:0]   cl_index;
    logic         cfg_valid;
    logic         cfg_write;
    logic [1:0]   cfg_table;
    logic [7:0]   cfg_index;
    logic [127:0] cfg_wdata;
  } request_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         hq_valid = 1'b0;
  logic [7:0]   hq_dest = '0;
  logic         hq_first = 1'b0;
  logic         hq_last = 1'b0;
  logic [6:0]   hq_bytes = '0;
  logic         hq_skip = 1'b0;
  logic         hdr_valid;
  logic [63:0]  hdr_data;
  logic         cl_req_valid = 1'b0;
  logic [8:0]   cl_req_index = '0;
  logic         cl_rsp_valid;
  logic [63:0]  cl_rsp_data;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [1:0]   cfg_table = '0;
  logic [7:0]   cfg_index = '0;
  logic [127:0] cfg_wdata = '0;
  logic         cfg_rsp_valid;
  logic [127:0] cfg_rdata;
  logic         cfg_ready;

  seg_edit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .hq_valid      (hq_valid),
    .hq_dest       (hq_dest),
    .hq_first      (hq_first),
    .hq_last       (hq_last),
    .hq_bytes      (hq_bytes),
    .hq_skip       (hq_skip),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .cl_req_valid  (cl_req_valid),
    .cl_req_index  (cl_req_index),
    .cl_rsp_valid  (cl_rsp_valid),
    .cl_rsp_data   (cl_rsp_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rdata     (cfg_rdata),
    .cfg_ready     (cfg_ready)
  );

  always #5 clk = ~clk;

  // Reference state
  logic [31:0]  ref_sequence [256];
  logic [127:0] ref_template [256];
  logic [63:0]  ref_list [2][256];

  // Expected outputs by cycle, sixteen deep
  logic         expect_hdr_valid [16];
  logic [63:0]  expect_hdr_data [16];
  logic         expect_cl_valid [16];
  logic [63:0]  expect_cl_data [16];
  logic         expect_cfg_valid [16];
  logic [127:0] expect_cfg_data [16];

  int cycle = 0;
  int errors = 0;
  int checking = 0;
  int headers = 0;
  int lookups = 0;
  int accesses = 0;
  logic [7:0] last_dest = 8'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CRC-16 with polynomial 0x1021 and preset 0xFFFF over whole bytes, most significant first
  function automatic logic [15:0] crc16_bytes(input logic [71:0] data, input int count);
    logic [15:0] crc;
    logic [7:0] value;
    crc = 16'hFFFF;
    for (int b = count - 1; b >= 0; b--) begin
      value = data[8*b +: 8];
      crc = crc ^ {value, 8'h00};
      for (int i = 0; i < 8; i++) begin
        if (crc[15]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] header_of(input logic [7:0] dest, input logic first,
                                            input logic last, input logic [6:0] bytes);
    logic [127:0] entry;
    logic [23:0] bits;
    logic [47:0] h48;
    entry = ref_template[dest];
    bits = first ? entry[47:24] : entry[111:88];
    h48 = {bits, last, bytes, ref_sequence[dest][15:0]};
    return {crc16_bytes({24'd0, h48}, 6), h48};
  endfunction

  function automatic request_t idle_request();
    request_t r;
    r.hq_valid = 1'b0;
    r.hq_dest = '0;
    r.hq_first = 1'b0;
    r.hq_last = 1'b0;
    r.hq_bytes = '0;
    r.hq_skip = 1'b0;
    r.cl_valid = 1'b0;
    r.cl_index = '0;
    r.cfg_valid = 1'b0;
    r.cfg_write = 1'b0;
    r.cfg_table = '0;
    r.cfg_index = '0;
    r.cfg_wdata = '0;
    return r;
  endfunction

  function automatic request_t header_request(input logic [7:0] dest, input logic skip);
    request_t r;
    r = idle_request();
    r.hq_valid = 1'b1;
    r.hq_dest = dest;
    r.hq_first = 1'($urandom_range(0, 1));
    r.hq_last = 1'($urandom_range(0, 1));
    r.hq_bytes = 7'($urandom_range(1, 64));
    r.hq_skip = skip;
    return r;
  endfunction

  function automatic request_t table_request(input logic write, input logic [1:0] table_number,
                                             input logic [7:0] index, input logic [127:0] wdata);
    request_t r;
    r = idle_request();
    r.cfg_valid = 1'b1;
    r.cfg_write = write;
    r.cfg_table = table_number;
    r.cfg_index = index;
    r.cfg_wdata = wdata;
    return r;
  endfunction

  function automatic request_t lookup_request(input logic [8:0] index);
    request_t r;
    r = idle_request();
    r.cl_valid = 1'b1;
    r.cl_index = index;
    return r;
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Compare the outputs of this cycle, then forget them
  task automatic check_outputs();
    int slot;
    slot = cycle % 16;
    if (checking != 0) begin
      if (hdr_valid !== expect_hdr_valid[slot] || hdr_data !== expect_hdr_data[slot]) begin
        errors++;
        if (errors <= 20) begin
          $display("FAIL cycle %0d: header %b %h, expected %b %h", cycle, hdr_valid, hdr_data,
                   expect_hdr_valid[slot], expect_hdr_data[slot]);
        end
      end
      if (cl_rsp_valid !== expect_cl_valid[slot] || cl_rsp_data !== expect_cl_data[slot]) begin
        errors++;
        if (errors <= 20) begin
          $display("FAIL cycle %0d: descriptor %b %h, expected %b %h", cycle, cl_rsp_valid, cl_rsp_data,
                   expect_cl_valid[slot], expect_cl_data[slot]);
        end
      end
      if (cfg_rsp_valid !== expect_cfg_valid[slot] || cfg_rdata !== expect_cfg_data[slot]) begin
        errors++;
        if (errors <= 20) begin
          $display("FAIL cycle %0d: table data %b %h, expected %b %h", cycle, cfg_rsp_valid, cfg_rdata,
                   expect_cfg_valid[slot], expect_cfg_data[slot]);
        end
      end
      if (cfg_ready !== 1'b1 || scan_out !== 8'd0) begin
        errors++;
        if (errors <= 20) begin
          $display("FAIL cycle %0d: cfg_ready %b scan_out %h", cycle, cfg_ready, scan_out);
        end
      end
    end
    expect_hdr_valid[slot] = 1'b0;
    expect_hdr_data[slot] = '0;
    expect_cl_valid[slot] = 1'b0;
    expect_cl_data[slot] = '0;
    expect_cfg_valid[slot] = 1'b0;
    expect_cfg_data[slot] = '0;
  endtask

  // Drive one cycle of requests and predict their answers
  task automatic step(input request_t r);
    int header_slot;
    int lookup_slot;
    @(negedge clk);
    check_outputs();
    header_slot = (cycle + 5) % 16;
    lookup_slot = (cycle + 4) % 16;

    hq_valid = r.hq_valid;
    hq_dest = r.hq_dest;
    hq_first = r.hq_first;
    hq_last = r.hq_last;
    hq_bytes = r.hq_bytes;
    hq_skip = r.hq_skip;
    cl_req_valid = r.cl_valid;
    cl_req_index = r.cl_index;
    cfg_valid = r.cfg_valid;
    cfg_write = r.cfg_write;
    cfg_table = r.cfg_table;
    cfg_index = r.cfg_index;
    cfg_wdata = r.cfg_wdata;

    if (r.hq_valid) begin
      if (!r.hq_skip) begin
        expect_hdr_valid[header_slot] = 1'b1;
        expect_hdr_data[header_slot] = header_of(r.hq_dest, r.hq_first, r.hq_last, r.hq_bytes);
        headers++;
      end
      ref_sequence[r.hq_dest] = ref_sequence[r.hq_dest] + 32'd1;
      last_dest = r.hq_dest;
    end

    if (r.cl_valid) begin
      expect_cl_valid[lookup_slot] = 1'b1;
      expect_cl_data[lookup_slot] = ref_list[r.cl_index[8]][r.cl_index[7:0]];
      lookups++;
    end

    if (r.cfg_valid) begin
      expect_cfg_valid[header_slot] = 1'b1;
      accesses++;
      case (r.cfg_table)
        2'd0, 2'd1: begin
          if (r.cfg_write) begin
            ref_list[r.cfg_table[0]][r.cfg_index] = r.cfg_wdata[63:0];
          end else begin
            expect_cfg_data[header_slot] = {64'd0, ref_list[r.cfg_table[0]][r.cfg_index]};
          end
        end
        2'd2: begin
          if (r.cfg_write) begin
            ref_template[r.cfg_index] = r.cfg_wdata;
          end else begin
            expect_cfg_data[header_slot] = ref_template[r.cfg_index];
          end
        end
        default: begin
          if (r.cfg_write) begin
            ref_sequence[r.cfg_index] = r.cfg_wdata[31:0];
          end else begin
            expect_cfg_data[header_slot] = {96'd0, ref_sequence[r.cfg_index]};
          end
        end
      endcase
    end
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      step(idle_request());
    end
  endtask

  // Hold reset, then wait for the initialization to finish
  task automatic reset_and_wait();
    int waited;
    @(negedge clk);
    checking = 0;
    rst_n = 1'b0;
    hq_valid = 1'b0;
    cl_req_valid = 1'b0;
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (hdr_valid !== 1'b0 || hdr_data !== '0 || cl_rsp_valid !== 1'b0 || cl_rsp_data !== '0
        || cfg_rsp_valid !== 1'b0 || cfg_rdata !== '0 || cfg_ready !== 1'b0) begin
      errors++;
      $display("FAIL: outputs not cleared in reset");
    end
    for (int i = 0; i < 16; i++) begin
      expect_hdr_valid[i] = 1'b0;
      expect_hdr_data[i] = '0;
      expect_cl_valid[i] = 1'b0;
      expect_cl_data[i] = '0;
      expect_cfg_valid[i] = 1'b0;
      expect_cfg_data[i] = '0;
    end
    rst_n = 1'b1;
    waited = 0;
    while (cfg_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        $display("FAIL: cfg_ready still low after 400 cycles");
        $display("BENCH FAIL");
        $finish;
      end
      if (hdr_valid !== 1'b0 || cl_rsp_valid !== 1'b0 || cfg_rsp_valid !== 1'b0) begin
        errors++;
        $display("FAIL: output valid during initialization");
      end
    end
    $display("cfg_ready rose %0d cycles after rst_n", waited);
    if (waited < 257 || waited > 260) begin
      errors++;
      $display("FAIL: initialization took %0d cycles", waited);
    end
    for (int d = 0; d < 256; d++) begin
      ref_sequence[d] = 32'd0;
      ref_list[0][d] = EMPTY_DESCRIPTOR;
      ref_list[1][d] = EMPTY_DESCRIPTOR;
    end
    checking = 1;
  endtask

  // Read back every list entry and sequence number, and some templates
  task automatic read_all_tables(input logic templates_known);
    for (int i = 0; i < 512; i++) begin
      step(lookup_request(9'(i)));
    end
    for (int d = 0; d < 256; d++) begin
      step(table_request(1'b0, 2'd3, 8'(d), random_wide()));
    end
    for (int d = 0; d < 256; d += 17) begin
      if (templates_known) begin
        step(table_request(1'b0, 2'd2, 8'(d), random_wide()));
      end
      step(table_request(1'b0, 2'd0, 8'(d), random_wide()));
      step(table_request(1'b0, 2'd1, 8'(d), random_wide()));
    end
  endtask

  // Pick a destination that collides often
  function automatic logic [7:0] pick_dest();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 40) begin
      return 8'(8'd100 + $urandom_range(0, 3));
    end else if (choice < 60) begin
      return last_dest;
    end else if (choice < 75) begin
      return last_dest ^ 8'd1;
    end else begin
      return 8'($urandom_range(0, 255));
    end
  endfunction

  function automatic logic [31:0] pick_number();
    int choice;
    choice = $urandom_range(0, 3);
    if (choice == 0) begin
      return 32'hFFFF_FFFF;
    end else if (choice == 1) begin
      return 32'h0000_FFFE;
    end else begin
      return $urandom;
    end
  endfunction

  // Random traffic with table accesses in the gaps
  task automatic random_traffic(input int count);
    request_t r;
    int slot;
    logic [127:0] wdata;
    for (int i = 0; i < count; i++) begin
      slot = $urandom_range(0, 99);
      if (slot < 50) begin
        r = header_request(pick_dest(), 1'b0);
      end else if (slot < 56) begin
        r = header_request(pick_dest(), 1'b1);
      end else if (slot < 64) begin
        wdata = random_wide();
        wdata[31:0] = pick_number();
        r = table_request(1'($urandom_range(0, 1)), 2'd3, pick_dest(), wdata);
      end else if (slot < 69) begin
        r = table_request(1'($urandom_range(0, 1)), 2'd2, pick_dest(), random_wide());
      end else begin
        r = idle_request();
      end
      if (!r.cfg_valid && $urandom_range(0, 99) < 6) begin
        r.cfg_valid = 1'b1;
        r.cfg_write = 1'($urandom_range(0, 1));
        r.cfg_table = 2'($urandom_range(0, 1));
        r.cfg_index = 8'($urandom_range(0, 255));
        r.cfg_wdata = random_wide();
      end else if (!(r.cfg_valid && !r.cfg_table[1]) && $urandom_range(0, 99) < 35) begin
        r.cl_valid = 1'b1;
        r.cl_index = 9'($urandom_range(0, 511));
      end
      step(r);
      if (i % 10000 == 9999) begin
        $display("random traffic: %0d cycles, %0d headers, %0d lookups, %0d table accesses, %0d errors",
                 i + 1, headers, lookups, accesses, errors);
      end
    end
  endtask

  initial begin
    int collide;
    collide = $test$plusargs("collide");

    // Check the reference CRC on the standard check string
    if (crc16_bytes(72'h31_32_33_34_35_36_37_38_39, 9) !== 16'h29B1) begin
      $display("FAIL: reference CRC-16 of 123456789 is %h", crc16_bytes(72'h31_32_33_34_35_36_37_38_39, 9));
      errors++;
    end

    // Initialization values
    $display("reset and initialization");
    reset_and_wait();
    read_all_tables(1'b0);
    $display("initial tables read: %0d errors", errors);

    // Fill every template
    for (int d = 0; d < 256; d++) begin
      step(table_request(1'b1, 2'd2, 8'(d), random_wide()));
    end
    idle(6);
    $display("templates written: %0d errors", errors);

    // Register-file collisions that the sequence model found
    step(header_request(8'd10, 1'b0));
    step(idle_request());
    step(header_request(8'd10, 1'b0));
    idle(6);
    step(header_request(8'd20, 1'b0));
    idle(3);
    step(header_request(8'd21, 1'b0));
    idle(6);
    $display("model counterexamples: %0d errors", errors);

    // Back-to-back and neighbours in one word
    for (int i = 0; i < 8; i++) begin
      step(header_request(8'd30, 1'b0));
    end
    for (int i = 0; i < 8; i++) begin
      step(header_request(8'(30 + (i % 2)), 1'b0));
    end
    for (int gap = 0; gap < 4; gap++) begin
      step(header_request(8'd40, 1'b0));
      idle(gap);
      step(header_request(8'd41, 1'b0));
      idle(gap);
      step(header_request(8'd40, 1'b0));
    end
    idle(6);
    $display("back-to-back headers: %0d errors", errors);

    // Skips, register writes and reads right behind headers
    step(header_request(8'd50, 1'b0));
    step(header_request(8'd50, 1'b1));
    step(header_request(8'd50, 1'b0));
    step(table_request(1'b0, 2'd3, 8'd50, '0));
    step(table_request(1'b1, 2'd3, 8'd50, 128'h0000_FFFF));
    step(header_request(8'd50, 1'b0));
    step(table_request(1'b0, 2'd3, 8'd50, '0));
    step(table_request(1'b1, 2'd3, 8'd51, 128'hFFFF_FFFF));
    step(header_request(8'd51, 1'b0));
    step(header_request(8'd50, 1'b0));
    step(table_request(1'b0, 2'd3, 8'd51, '0));
    step(table_request(1'b0, 2'd3, 8'd50, '0));
    for (int gap = 0; gap < 4; gap++) begin
      step(table_request(1'b1, 2'd3, 8'd52, 128'(32'h1234_0000 + gap)));
      idle(gap);
      step(header_request(8'd52, 1'b0));
      idle(gap);
      step(table_request(1'b0, 2'd3, 8'd52, '0));
    end
    idle(6);
    $display("skips and sequence accesses: %0d errors", errors);

    // Template writes between cells to one destination
    step(header_request(8'd60, 1'b0));
    step(table_request(1'b1, 2'd2, 8'd60, random_wide()));
    step(header_request(8'd60, 1'b0));
    step(header_request(8'd60, 1'b0));
    step(table_request(1'b1, 2'd2, 8'd60, random_wide()));
    step(table_request(1'b0, 2'd2, 8'd60, '0));
    step(header_request(8'd60, 1'b0));
    idle(6);
    $display("template writes against cells: %0d errors", errors);

    // Copy-list writes between lookups
    step(table_request(1'b1, 2'd0, 8'd7, random_wide()));
    step(lookup_request(9'd7));
    step(table_request(1'b1, 2'd1, 8'd7, random_wide()));
    step(lookup_request(9'h107));
    step(lookup_request(9'd7));
    step(table_request(1'b0, 2'd1, 8'd7, '0));
    idle(6);
    $display("copy-list accesses: %0d errors", errors);

    // Break the scheduler's promise once, to see the assertion fire
    if (collide != 0) begin
      break_list_promise();
    end

    random_traffic(RANDOM_CYCLES);
    idle(8);

    // Core reset in mid-traffic clears lists and numbers, keeps templates
    $display("core reset in mid-traffic");
    random_traffic(20);
    reset_and_wait();
    step(header_request(8'd100, 1'b0));
    step(header_request(8'd100, 1'b0));
    idle(6);
    read_all_tables(1'b1);
    random_traffic(5000);
    idle(8);

    $display("%0d headers, %0d lookups, %0d table accesses checked", headers, lookups, accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic break_list_promise();
    request_t r;
    r = lookup_request(9'd3);
    r.cfg_valid = 1'b1;
    r.cfg_write = 1'b0;
    r.cfg_table = 2'd0;
    r.cfg_index = 8'd4;
    step(r);
    idle(6);
  endtask

endmodule
