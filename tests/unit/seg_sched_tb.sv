// Scheduler unit testbench

module seg_sched_tb;
  import seg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Device ports
  logic pd_valid;
  logic pd_ready;
  logic [7:0] pd_head;
  logic [7:0] pd_tail;
  logic [1:0] pd_start_bank;
  logic [7:0] pd_cells;
  logic [6:0] pd_last_bytes;
  logic pd_multicast;
  logic [7:0] pd_dest;
  logic pd_drop;
  logic [3:0] rd_valid;
  logic [3:0][7:0] rd_addr;
  logic hq_valid;
  logic [7:0] hq_dest;
  logic hq_first;
  logic hq_last;
  logic [6:0] hq_bytes;
  logic hq_skip;
  logic cl_req_valid;
  logic [8:0] cl_req_index;
  logic cl_rsp_valid;
  logic [63:0] cl_rsp_data;
  logic cfg_valid;
  logic cfg_write;
  logic [1:0] cfg_table;
  logic [7:0] cfg_index;
  logic [127:0] cfg_wdata;
  logic tbl_valid;
  logic tbl_write;
  logic [1:0] tbl_table;
  logic [7:0] tbl_index;
  logic [127:0] tbl_wdata;
  logic tbl_taken;
  logic cr_valid;
  logic [7:0] cr_dest;
  logic [5:0] credit_limit;
  logic [DESTINATIONS-1:0] dest_enable;
  logic en_wr_valid;
  logic [2:0] en_wr_word;
  logic [31:0] en_wr_data;
  logic lr_valid;
  logic lr_ready;
  logic [7:0] lr_block;
  logic [3:0] lr_tag;
  logic lrsp_valid;
  logic [3:0] lrsp_tag;
  logic [7:0] lrsp_next;
  logic fr_valid;
  logic fr_ready;
  logic [7:0] fr_head;
  logic [7:0] fr_tail;
  logic zero_copy;
  logic disabled_copy;
  logic credit_overflow;
  logic list_error;

  seg_sched dut (.*);

  // Run state
  int cycle = 0;
  int errors = 0;
  string phase_name = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%s] cycle %0d: %s", phase_name, cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Copy lists of the fake edit
  logic [63:0] list_table [512];

  function automatic logic [63:0] descriptor(input int count, input int d0, input int d1, input int d2,
                                             input bit last, input int link);
    logic [63:0] value;
    value = '0;
    if (count > 0) value[8:0] = {1'b1, 8'(d0)};
    if (count > 1) value[17:9] = {1'b1, 8'(d1)};
    if (count > 2) value[26:18] = {1'b1, 8'(d2)};
    value[62:54] = 9'(link);
    value[63] = last;
    return value;
  endfunction

  // Expand a group from the current table, as the device must
  function automatic void expand_list(input int group, output int dests[$], output bit error);
    int index;
    logic [63:0] value;
    dests.delete();
    error = 1'b0;
    index = group;
    for (int n = 1; n <= 64; n++) begin
      value = list_table[index];
      for (int j = 0; j < 6; j++) begin
        if (value[9*j+8]) dests.push_back(int'(value[9*j +: 8]));
      end
      if (value[63]) return;
      index = int'(value[62:54]);
    end
    error = 1'b1;
  endfunction

  // Answer lookups four cycles later; track open lists for the placement check
  logic [63:0] rsp_pipe [4];
  logic [3:0] rsp_valid_pipe;
  int outstanding = 0;
  bit list_open = 0;
  bit next_is_continuation = 0;
  int continuation_count = 0;
  typedef struct { bit squashed; bit continuation; int count; } lookup_t;
  lookup_t lookups[$];

  always @(posedge clk) begin
    rsp_valid_pipe <= {rsp_valid_pipe[2:0], cl_req_valid};
    rsp_pipe[0] <= cl_req_valid ? list_table[cl_req_index] : 64'd0;
    for (int k = 1; k < 4; k++) rsp_pipe[k] <= rsp_pipe[k-1];
  end

  assign cl_rsp_valid = rsp_valid_pipe[3];
  assign cl_rsp_data = rsp_valid_pipe[3] ? rsp_pipe[3] : 64'd0;

  always @(posedge clk) begin
    if (!rst) begin
      if (cl_rsp_valid) begin
        lookup_t l;
        l = lookups.pop_front();
        if (!l.squashed && !cl_rsp_data[63] && l.count < 64) begin
          foreach (lookups[i]) lookups[i].squashed = 1;
          list_open = 1;
          next_is_continuation = 1;
          continuation_count = l.count + 1;
        end
        else if (!l.squashed && l.continuation) begin
          list_open = 0;
        end
      end
      if (cl_req_valid) begin
        lookup_t l;
        l.squashed = 0;
        l.continuation = next_is_continuation;
        l.count = next_is_continuation ? continuation_count : 1;
        next_is_continuation = 0;
        lookups.push_back(l);
      end
    end
  end

  // Fake allocator: block pool, link table, link reads and frees
  int link_table [256];
  bit block_free [256];
  int free_pool[$];
  int lrsp_time[$];
  int lrsp_tag_q[$];
  int lrsp_next_q[$];
  int fr_ready_pattern = 0;

  initial begin
    for (int b = 0; b < 256; b++) begin
      block_free[b] = 1;
      free_pool.push_back(b);
      link_table[b] = 0;
    end
  end

  always @(posedge clk) begin
    lr_ready <= ($urandom_range(0, 9) != 0);
    fr_ready <= (fr_ready_pattern == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
  end

  always @(posedge clk) begin
    lrsp_valid <= 1'b0;
    if (lrsp_time.size() != 0 && lrsp_time[0] == cycle + 1) begin
      void'(lrsp_time.pop_front());
      lrsp_valid <= 1'b1;
      lrsp_tag <= 4'(lrsp_tag_q.pop_front());
      lrsp_next <= 8'(lrsp_next_q.pop_front());
    end
    if (!rst && lr_valid && lr_ready) begin
      if (block_free[lr_block]) fail($sformatf("link read of free block %0d", lr_block));
      lrsp_time.push_back(cycle + 3);
      lrsp_tag_q.push_back(int'(lr_tag));
      lrsp_next_q.push_back(link_table[lr_block]);
    end
  end

  // Packets
  typedef struct {
    int id;
    int cells;
    int last_bytes;
    int start;
    int blocks[$];
    int dests[$];
    int remaining;
    int last_issue;
    bit multicast;
    bit drop;
  } packet_t;

  packet_t packets [int];
  int packet_by_head [int];
  int next_id = 0;
  int next_start = 0;
  int freed_packets = 0;
  int list_errors_expected = 0;

  // Per destination: expected copies in order, the copy in progress, and credits
  int expected [256][$];
  int copy_packet [256];
  int copy_cell [256];
  int credit [256];
  int return_time[$];
  int return_dest_q[$];
  bit strict_order = 1;
  int return_delay = 9;
  int last_packet [256];

  // Build a packet descriptor; returns 0 when blocks run out
  function automatic bit make_packet(input int cells, input int last_bytes, input bit multicast,
                                     input int dest, input bit drop, output packet_t p);
    int needed;
    bit error;
    needed = (cells + 3) / 4;
    if (free_pool.size() < needed) return 0;
    p.id = next_id++;
    p.cells = cells;
    p.last_bytes = last_bytes;
    p.start = next_start;
    next_start = (next_start + cells) % 4;
    p.blocks.delete();
    for (int k = 0; k < needed; k++) begin
      int b;
      b = free_pool.pop_front();
      block_free[b] = 0;
      if (k > 0) link_table[p.blocks[k-1]] = b;
      p.blocks.push_back(b);
    end
    p.multicast = multicast;
    p.drop = drop;
    p.dests.delete();
    if (!drop) begin
      if (multicast) begin
        expand_list(dest, p.dests, error);
        if (error) list_errors_expected++;
      end
      else begin
        p.dests.push_back(dest);
      end
    end
    begin
      int kept[$];
      foreach (p.dests[i]) if (dest_enable[p.dests[i]]) kept.push_back(p.dests[i]);
      p.dests = kept;
    end
    p.remaining = p.dests.size();
    p.last_issue = -1;
    return 1;
  endfunction

  // Offer queue
  packet_t offer[$];
  int offer_dest[$];

  task automatic drive_packet(input packet_t p, input int dest);
    pd_valid <= 1'b1;
    pd_head <= 8'(p.blocks[0]);
    pd_tail <= 8'(p.blocks[p.blocks.size()-1]);
    pd_start_bank <= 2'(p.start);
    pd_cells <= 8'(p.cells);
    pd_last_bytes <= 7'(p.last_bytes);
    pd_multicast <= p.multicast;
    pd_dest <= 8'(dest);
    pd_drop <= p.drop;
    @(posedge clk);
    while (!pd_ready) @(posedge clk);
    pd_valid <= 1'b0;
  endtask

  // Register the packet with the checkers when it is handed over
  function automatic void register_packet(input packet_t p);
    packets[p.id] = p;
    packet_by_head[p.blocks[0]] = p.id;
    foreach (p.dests[i]) expected[p.dests[i]].push_back(p.id);
  endfunction

  // Check every issue
  int issues = 0;
  int skips = 0;
  int zero_copies = 0;
  int disabled_copies = 0;
  int overflows = 0;
  int list_error_pulses = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (zero_copy) zero_copies++;
      if (disabled_copy) disabled_copies++;
      if (credit_overflow) overflows++;
      if (list_error) list_error_pulses++;

      if (hq_valid && hq_skip) begin
        int d;
        d = int'(hq_dest);
        skips++;
        if (rd_valid != 0) fail("skip with a bank read");
        if (copy_packet[d] < 0) fail($sformatf("skip for destination %0d with no copy started", d));
        copy_packet[d] = -1;
      end
      else if (hq_valid) begin
        int d;
        int id;
        int i;
        int bank;
        d = int'(hq_dest);
        issues++;
        if (!$onehot(rd_valid)) fail("issue without exactly one bank read");
        if (credit[d] <= 0) fail($sformatf("issue to destination %0d without credit", d));
        credit[d]--;
        return_time.push_back(cycle + return_delay);
        return_dest_q.push_back(d);
        if (copy_packet[d] < 0) begin
          if (strict_order) begin
            if (expected[d].size() == 0) begin
              fail($sformatf("unexpected copy to destination %0d", d));
              id = -1;
            end
            else begin
              id = expected[d].pop_front();
            end
          end
          else begin
            id = -1;
            foreach (expected[d][k]) begin
              if (id < 0 && expected[d][k] > last_packet[d]) begin
                id = expected[d][k];
                expected[d].delete(k);
              end
            end
            if (id < 0) fail($sformatf("unexpected copy to destination %0d", d));
          end
          copy_packet[d] = id;
          copy_cell[d] = 0;
          last_packet[d] = id;
        end
        id = copy_packet[d];
        i = copy_cell[d];
        if (id >= 0 && packets.exists(id)) begin
          packet_t p;
          p = packets[id];
          bank = (p.start + i) % 4;
          if (!rd_valid[bank]) fail($sformatf("packet %0d cell %0d read from the wrong bank", id, i));
          if (rd_addr[bank] != 8'(p.blocks[i / 4])) fail($sformatf("packet %0d cell %0d wrong address", id, i));
          if (hq_first != (i == 0)) fail($sformatf("packet %0d cell %0d wrong first flag", id, i));
          if (hq_last != (i == p.cells - 1)) fail($sformatf("packet %0d cell %0d wrong last flag", id, i));
          if (int'(hq_bytes) != ((i == p.cells - 1) ? p.last_bytes : 64)) fail("wrong byte count");
          packets[id].last_issue = cycle;
          if (i == p.cells - 1) begin
            packets[id].remaining--;
            copy_packet[d] = -1;
          end
          else begin
            copy_cell[d] = i + 1;
          end
        end
      end

      // Check frees
      if (fr_valid && fr_ready) begin
        int h;
        h = int'(fr_head);
        if (!packet_by_head.exists(h)) begin
          fail($sformatf("free of unknown head %0d", h));
        end
        else begin
          packet_t p;
          p = packets[packet_by_head[h]];
          if (p.remaining != 0 && strict_order) fail($sformatf("packet %0d freed with %0d copies left", p.id, p.remaining));
          if (p.last_issue >= cycle) fail($sformatf("packet %0d freed before its last read", p.id));
          if (int'(fr_tail) != p.blocks[p.blocks.size()-1]) fail("free with the wrong tail");
          foreach (p.blocks[k]) begin
            if (block_free[p.blocks[k]]) fail($sformatf("block %0d freed twice", p.blocks[k]));
            block_free[p.blocks[k]] = 1;
            free_pool.push_back(p.blocks[k]);
          end
          packet_by_head.delete(h);
          packets.delete(p.id);
          freed_packets++;
        end
      end
    end
  end

  // Return credits a fixed time after each cell, one per cycle
  int initial_returns[$];

  always @(posedge clk) begin
    cr_valid <= 1'b0;
    if (!rst) begin
      if (initial_returns.size() != 0) begin
        int d;
        d = initial_returns.pop_front();
        cr_valid <= 1'b1;
        cr_dest <= 8'(d);
        if (credit[d] < int'(credit_limit)) credit[d]++;
      end
      else if (return_time.size() != 0 && return_time[0] <= cycle) begin
        int d;
        void'(return_time.pop_front());
        d = return_dest_q.pop_front();
        cr_valid <= 1'b1;
        cr_dest <= 8'(d);
        credit[d]++;
      end
    end
  end

  // Check table access placement
  int template_requested = -1;
  int table_placed = 0;
  int list_writes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (tbl_valid && tbl_taken) tbl_valid <= 1'b0;
      if (cfg_valid) begin
        table_placed++;
        if (cfg_table[1]) begin
          if (hq_valid) fail("template access placed in a cycle with an issue");
          if (cycle - template_requested > 2) fail($sformatf("template access placed %0d cycles late", cycle - template_requested));
        end
        else begin
          if (cl_req_valid) fail("copy-list access placed with a lookup");
          if (lookups.size() != 0) fail("copy-list access placed with a lookup in flight");
          if (list_open) fail("copy-list access placed inside a list");
          if (cfg_write) begin
            list_table[{cfg_table[0], cfg_index}] = cfg_wdata[63:0];
            list_writes++;
          end
        end
      end
    end
  end

  task automatic request_table(input bit write, input int table_number, input int index, input logic [127:0] data);
    tbl_write <= write;
    tbl_table <= 2'(table_number);
    tbl_index <= 8'(index);
    tbl_wdata <= data;
    tbl_valid <= 1'b1;
    template_requested = cycle + 1;
    @(posedge clk);
    while (tbl_valid) @(posedge clk);
  endtask

  // Reset and load credits
  task automatic start_phase(input string name, input int dest_count);
    phase_name = name;
    $display("phase %s", name);
    rst <= 1'b1;
    pd_valid <= 1'b0;
    tbl_valid <= 1'b0;
    en_wr_valid <= 1'b0;
    repeat (4) @(posedge clk);
    for (int d = 0; d < 256; d++) begin
      expected[d].delete();
      copy_packet[d] = -1;
      credit[d] = 0;
      last_packet[d] = -1;
    end
    return_time.delete();
    return_dest_q.delete();
    initial_returns.delete();
    packets.delete();
    packet_by_head.delete();
    lookups.delete();
    list_open = 0;
    next_is_continuation = 0;
    free_pool.delete();
    for (int b = 0; b < 256; b++) begin
      block_free[b] = 1;
      free_pool.push_back(b);
    end
    lrsp_time.delete();
    lrsp_tag_q.delete();
    lrsp_next_q.delete();
    rst <= 1'b0;
    @(posedge clk);
    for (int k = 0; k < int'(credit_limit); k++) begin
      for (int d = 0; d < dest_count; d++) initial_returns.push_back(d);
    end
    while (initial_returns.size() != 0) @(posedge clk);
    issues = 0;
    skips = 0;
    zero_copies = 0;
    disabled_copies = 0;
    overflows = 0;
    list_error_pulses = 0;
    freed_packets = 0;
    list_errors_expected = 0;
  endtask

  // Offer packets at the ingress rate of one cell every two cycles
  task automatic run_sustained(input int packet_count, input int min_cells, input int max_cells,
                               input int groups, input bit paced, output real rate);
    int window_start;
    int window_issues;
    int window_cycles;
    int sent;
    int next_time;
    sent = 0;
    next_time = cycle;
    window_start = -1;
    window_issues = 0;
    while (sent < packet_count) begin
      packet_t p;
      int cells;
      int group;
      cells = $urandom_range(min_cells, max_cells);
      group = $urandom_range(0, groups - 1);
      while (paced && cycle < next_time) @(posedge clk);
      while (!make_packet(cells, 64, 1'b1, group, 1'b0, p)) @(posedge clk);
      register_packet(p);
      drive_packet(p, group);
      next_time = next_time + 2 * cells;
      sent++;
      if (sent == packet_count / 5) begin
        window_start = cycle;
        window_issues = issues;
      end
    end
    window_cycles = cycle - window_start;
    window_issues = issues - window_issues;
    rate = 100.0 * window_issues / window_cycles;
    repeat (400) @(posedge clk);
  endtask

  // Check that everything left and every block came back
  task automatic check_drained();
    for (int d = 0; d < 256; d++) begin
      if (expected[d].size() != 0) fail($sformatf("destination %0d still expects %0d copies", d, expected[d].size()));
    end
    if (packets.size() != 0) fail($sformatf("%0d packets never freed", packets.size()));
    if (free_pool.size() != 256) fail($sformatf("%0d blocks free at the end", free_pool.size()));
  endtask

  real rate;

  // Traffic for the disable phase: 8-cell packets to groups 0 to 3
  bit disable_traffic = 0;
  bit disable_done = 0;
  int disabled_dest = -1;
  int issues_to_skip_dest = 0;

  always @(posedge clk) begin
    if (!rst && hq_valid && !hq_skip && hq_dest == 8'd2) begin
      issues_to_skip_dest <= issues_to_skip_dest + 1;
      if (disabled_dest == 2) fail("cell issued to a disabled destination");
    end
  end

  initial begin
    real unused_rate;
    wait (disable_traffic);
    run_sustained(1200, 8, 8, 4, 1'b0, unused_rate);
    disable_done = 1;
  end

  // Table accesses alongside the traffic
  bit table_traffic = 0;
  bit table_done = 0;

  initial begin
    wait (table_traffic);
    repeat (50) begin
      repeat ($urandom_range(20, 60)) @(posedge clk);
      request_table(1'b1, $urandom_range(2, 3), $urandom_range(0, 63), '0);
      repeat ($urandom_range(20, 60)) @(posedge clk);
      request_table(1'b1, 0, 20, descriptor(2, 40, 41, 0, 1, 0));
      repeat ($urandom_range(20, 60)) @(posedge clk);
      request_table(1'b0, 1, 5, '0);
    end
    table_done = 1;
  end

  initial begin
    pd_valid = 1'b0;
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_table = '0;
    tbl_index = '0;
    tbl_wdata = '0;
    en_wr_valid = 1'b0;
    en_wr_word = '0;
    en_wr_data = '0;
    cr_valid = 1'b0;
    cr_dest = '0;
    credit_limit = 6'd8;
    dest_enable = '0;
    dest_enable[63:0] = '1;
    for (int i = 0; i < 512; i++) list_table[i] = DESC_EMPTY;

    // Groups of two: group g goes to destinations 2g and 2g+1
    for (int g = 0; g < 16; g++) list_table[g] = descriptor(2, 2 * g, 2 * g + 1, 0, 1, 0);

    start_phase("sustained 1-8 cells", 64);
    run_sustained(3000, 1, 8, 16, 1'b1, rate);
    check_drained();
    $display("FIGURE issue_rate_pct %.2f (1-8 cells, groups of two)", rate);
    if (rate < 99.0) fail($sformatf("issue rate %.2f%% below 99%%", rate));

    start_phase("sustained 64-byte", 64);
    run_sustained(6000, 1, 1, 16, 1'b1, rate);
    check_drained();
    $display("FIGURE issue_rate_pct %.2f (64-byte packets, groups of two)", rate);
    if (rate < 99.0) fail($sformatf("issue rate %.2f%% below 99%%", rate));

    start_phase("backlog 64-byte", 64);
    run_sustained(4000, 1, 1, 16, 1'b0, rate);
    check_drained();
    $display("FIGURE issue_rate_pct %.2f (64-byte packets, continuous backlog)", rate);

    // Table accesses under a continuous backlog
    start_phase("table accesses", 64);
    table_traffic = 1;
    run_sustained(3000, 1, 8, 16, 1'b0, rate);
    wait (table_done);
    check_drained();
    $display("FIGURE issue_rate_pct %.2f (1-8 cells, backlog, %0d table accesses)", rate, table_placed);

    // Credit-starved destinations
    credit_limit = 6'd2;
    return_delay = 30;
    start_phase("credit starved", 64);
    run_sustained(800, 1, 8, 16, 1'b0, rate);
    repeat (600) @(posedge clk);
    check_drained();
    if (overflows != 0) fail("credit overflow counted");
    $display("FIGURE issue_rate_pct %.2f (credit limit 2, returns after 30 cycles)", rate);
    credit_limit = 6'd8;
    return_delay = 9;

    // Back-to-back returns to one destination, two above the limit each
    start_phase("credit bursts", 0);
    for (int d = 0; d < 64; d++) begin
      for (int k = 0; k < int'(credit_limit) + 2; k++) initial_returns.push_back(d);
    end
    while (initial_returns.size() != 0) @(posedge clk);
    repeat (8) @(posedge clk);
    if (overflows != 128) fail($sformatf("%0d credit overflows counted, 128 expected", overflows));
    overflows = 0;
    run_sustained(1500, 1, 8, 16, 1'b0, rate);
    check_drained();
    if (overflows != 0) fail("credit overflow counted under traffic");
    $display("FIGURE issue_rate_pct %.2f (1-8 cells, backlog, credits loaded in bursts)", rate);

    // Unicast, empty groups, drops, a long list and a list that never ends
    list_table[30] = DESC_EMPTY;
    list_table[32] = descriptor(3, 60, 61, 62, 0, 256 + 1);
    list_table[256 + 1] = descriptor(3, 63, 1, 3, 1, 0);
    list_table[31] = descriptor(0, 0, 0, 0, 0, 256 + 0);
    list_table[256 + 0] = descriptor(1, 50, 0, 0, 0, 256 + 0);
    dest_enable[9] = 1'b0;
    start_phase("special packets", 64);
    begin
      packet_t p;
      int kinds[$];
      int zero_expected;
      int disabled_expected;
      zero_expected = 0;
      disabled_expected = 0;
      for (int n = 0; n < 400; n++) begin
        int kind;
        int dest;
        bit multicast;
        bit drop;
        kind = $urandom_range(0, 5);
        multicast = 1'b1;
        drop = 1'b0;
        case (kind)
          0: begin multicast = 1'b0; dest = $urandom_range(0, 15); end
          1: dest = 30;
          2: begin drop = 1'b1; dest = $urandom_range(0, 15); end
          3: dest = 32;
          4: dest = (n % 100 == 4) ? 31 : 32;
          default: begin multicast = 1'b0; dest = 9; end
        endcase
        while (!make_packet($urandom_range(1, 8), $urandom_range(1, 64), multicast, dest, drop, p)) @(posedge clk);
        if (!drop && p.dests.size() == 0) zero_expected++;
        if (!multicast && !drop && dest == 9) disabled_expected++;
        register_packet(p);
        drive_packet(p, dest);
      end
      repeat (3000) @(posedge clk);
      check_drained();
      if (zero_copies != zero_expected) fail($sformatf("%0d zero-copy packets counted, %0d expected", zero_copies, zero_expected));
      if (disabled_copies != disabled_expected) fail($sformatf("%0d disabled copies counted, %0d expected", disabled_copies, disabled_expected));
      if (list_error_pulses != list_errors_expected) fail($sformatf("%0d list errors counted, %0d expected", list_error_pulses, list_errors_expected));
      $display("special packets: %0d zero-copy, %0d disabled, %0d list errors", zero_copies, disabled_copies, list_error_pulses);
    end
    dest_enable[9] = 1'b1;

    // Disable a destination in the middle of its copies
    start_phase("disable and skip", 64);
    strict_order = 0;
    begin
      int issued_before;
      int skip_dest;
      skip_dest = 2;
      disable_traffic = 1;
      while (!(copy_packet[skip_dest] >= 0 && copy_cell[skip_dest] >= 1)) @(posedge clk);
      dest_enable[skip_dest] <= 1'b0;
      en_wr_valid <= 1'b1;
      en_wr_word <= 3'd0;
      en_wr_data <= dest_enable[31:0] & ~(32'd1 << skip_dest);
      disabled_dest = skip_dest;
      @(posedge clk);
      en_wr_valid <= 1'b0;
      issued_before = issues;
      repeat (2000) @(posedge clk);
      if (issues - issued_before < 1500) fail($sformatf("only %0d issues in 2000 cycles after the disable", issues - issued_before));
      if (skips != 1) fail($sformatf("%0d skips, 1 expected", skips));
      if (disabled_copies == 0) fail("no disabled copy counted");
      dest_enable[skip_dest] <= 1'b1;
      en_wr_valid <= 1'b1;
      en_wr_data <= dest_enable[31:0] | (32'd1 << skip_dest);
      disabled_dest = -1;
      @(posedge clk);
      en_wr_valid <= 1'b0;
      issued_before = issues_to_skip_dest;
      wait (disable_done);
      repeat (1500) @(posedge clk);
      if (issues_to_skip_dest == issued_before) fail("no copies after the destination was enabled again");
      for (int d = 0; d < 256; d++) expected[d].delete();
      check_drained();
      $display("disable and skip: %0d skips, %0d disabled copies", skips, disabled_copies);
    end
    strict_order = 1;

    $display("seg_sched_tb: %0d errors", errors);
    if (errors == 0) $display("seg_sched_tb: PASS");
    else $display("seg_sched_tb: FAIL");
    $finish;
  end

  initial begin
    #4000000;
    $display("seg_sched_tb: FAIL, time-out");
    $finish;
  end

endmodule
