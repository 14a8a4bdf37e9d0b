// Copy scheduler

module seg_sched
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Packet descriptors
  input  logic pd_valid,
  output logic pd_ready,
  input  logic [7:0] pd_head,
  input  logic [7:0] pd_tail,
  input  logic [1:0] pd_start_bank,
  input  logic [7:0] pd_cells,
  input  logic [6:0] pd_last_bytes,
  input  logic pd_multicast,
  input  logic [7:0] pd_dest,
  input  logic pd_drop,

  // Issue register
  output logic [3:0] rd_valid,
  output logic [3:0][7:0] rd_addr,
  output logic hq_valid,
  output logic [7:0] hq_dest,
  output logic hq_first,
  output logic hq_last,
  output logic [6:0] hq_bytes,
  output logic hq_skip,

  // Copy-list lookups
  output logic cl_req_valid,
  output logic [8:0] cl_req_index,
  input  logic cl_rsp_valid,
  input  logic [63:0] cl_rsp_data,

  // Table accesses
  output logic cfg_valid,
  output logic cfg_write,
  output logic [1:0] cfg_table,
  output logic [7:0] cfg_index,
  output logic [127:0] cfg_wdata,
  input  logic tbl_valid,
  input  logic tbl_write,
  input  logic [1:0] tbl_table,
  input  logic [7:0] tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic tbl_taken,

  // Credits and enables
  input  logic cr_valid,
  input  logic [7:0] cr_dest,
  input  logic [CREDIT_WIDTH-1:0] credit_limit,
  input  logic [DESTINATIONS-1:0] dest_enable,
  input  logic en_wr_valid,
  input  logic [2:0] en_wr_word,
  input  logic [31:0] en_wr_data,

  // Allocator
  output logic lr_valid,
  input  logic lr_ready,
  output logic [7:0] lr_block,
  output logic [3:0] lr_tag,
  input  logic lrsp_valid,
  input  logic [3:0] lrsp_tag,
  input  logic [7:0] lrsp_next,
  output logic fr_valid,
  input  logic fr_ready,
  output logic [7:0] fr_head,
  output logic [7:0] fr_tail,

  // Counter pulses
  output logic zero_copy,
  output logic disabled_copy,
  output logic credit_overflow,
  output logic list_error
);

  localparam int S = PACKET_SLOTS;

  // Register the reset and the slow control inputs
  // The reset is held for many cycles, so the extra cycle changes nothing.
  logic rst_local;
  logic [DESTINATIONS-1:0] enable_stored;
  logic en_valid;
  logic [2:0] en_word;
  logic [31:0] en_data;
  logic [CREDIT_WIDTH-1:0] limit;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    enable_stored <= dest_enable;
    en_word <= en_wr_word;
    en_data <= en_wr_data;
    limit <= credit_limit;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      en_valid <= 1'b0;
    end
    else begin
      en_valid <= en_wr_valid;
    end
  end

  // Packet slots
  logic [S-1:0] busy;
  logic [S-1:0] expanded;
  logic [S-1:0] any_copy;
  logic [S-1:0] drop;
  logic [4:0] copies [S];
  logic [7:0] head [S];
  logic [7:0] tail [S];
  logic [7:0] cells [S];
  logic [1:0] start [S];
  logic [6:0] last_bytes [S];

  logic [3:0] take_slot;
  logic take;
  logic release_slot;
  logic [3:0] fr_slot;

  assign take = pd_valid && pd_ready;
  assign release_slot = fr_valid && fr_ready;

  // Register a new packet, then store it in the slot chosen a cycle ahead
  logic staged;
  logic [3:0] staged_slot;
  logic [7:0] staged_head;
  logic [7:0] staged_tail;
  logic [7:0] staged_cells;
  logic [1:0] staged_start;
  logic [6:0] staged_last_bytes;
  logic staged_multicast;
  logic [7:0] staged_dest;
  logic staged_drop;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      staged <= 1'b0;
    end
    else begin
      staged <= take;
    end
    staged_slot <= take_slot;
    staged_head <= pd_head;
    staged_tail <= pd_tail;
    staged_cells <= pd_cells;
    staged_start <= pd_start_bank;
    staged_last_bytes <= pd_last_bytes;
    staged_multicast <= pd_multicast;
    staged_dest <= pd_dest;
    staged_drop <= pd_drop;
  end

  always_ff @(posedge clk) begin
    if (staged) begin
      head[staged_slot] <= staged_head;
      tail[staged_slot] <= staged_tail;
      cells[staged_slot] <= staged_cells;
      start[staged_slot] <= staged_start;
      last_bytes[staged_slot] <= staged_last_bytes;
      drop[staged_slot] <= staged_drop;
    end
  end

  // Pick the next slot for both outcomes of this cycle's take
  // A slot released in this cycle becomes a choice one cycle later, which keeps
  // the pd and fr handshakes off the pick logic.
  logic [S-1:0] busy_next;
  logic [S-1:0] take_select;
  logic [S-1:0] idle_free;
  logic [S-1:0] taken_free;
  logic [3:0] idle_pick;
  logic [3:0] taken_pick;

  assign take_select = S'(1) << take_slot;
  assign idle_free = ~busy;
  assign taken_free = ~busy & ~take_select;

  always_comb begin
    busy_next = busy;
    if (take) begin
      busy_next[take_slot] = 1'b1;
    end
    if (release_slot) begin
      busy_next[fr_slot] = 1'b0;
    end
    idle_pick = '0;
    taken_pick = '0;
    for (int s = S - 1; s >= 0; s--) begin
      if (idle_free[s]) begin
        idle_pick = 4'(s);
      end
      if (taken_free[s]) begin
        taken_pick = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      busy <= '0;
      pd_ready <= 1'b0;
      take_slot <= '0;
    end
    else begin
      busy <= busy_next;
      pd_ready <= take ? taken_free != '0 : idle_free != '0;
      take_slot <= take ? taken_pick : idle_pick;
    end
  end

  // Expansion
  logic list_pending;
  logic lookup_idle;
  logic [3:0] field_slot;
  logic cand_valid;
  logic cand_copy;
  logic cand_end;
  logic [3:0] cand_slot;
  logic [7:0] cand_dest;
  logic cand_enabled;
  logic cand_load;
  logic [7:0] load_dest;
  logic [7:0] cand_head;
  logic [7:0] cand_cells;
  logic [1:0] cand_start;
  logic [6:0] cand_last_bytes;
  logic cand_take;

  seg_sched_expand u_expand (
    .clk              (clk),
    .rst              (rst_local),
    .push_valid       (staged),
    .push_slot        (staged_slot),
    .push_multicast   (staged_multicast),
    .push_drop        (staged_drop),
    .push_dest        (staged_dest),
    .cl_req_valid     (cl_req_valid),
    .cl_req_index     (cl_req_index),
    .cl_rsp_valid     (cl_rsp_valid),
    .cl_rsp_data      (cl_rsp_data),
    .list_hold        (list_pending),
    .lookup_idle      (lookup_idle),
    .list_error       (list_error),
    .field_slot       (field_slot),
    .field_head       (head[field_slot]),
    .field_cells      (cells[field_slot]),
    .field_start      (start[field_slot]),
    .field_last_bytes (last_bytes[field_slot]),
    .dest_enable      (enable_stored),
    .en_valid         (en_wr_valid),
    .en_word          (en_wr_word),
    .en_data          (en_wr_data),
    .cand_valid       (cand_valid),
    .cand_copy        (cand_copy),
    .cand_end         (cand_end),
    .cand_slot        (cand_slot),
    .cand_dest        (cand_dest),
    .cand_enabled     (cand_enabled),
    .cand_load        (cand_load),
    .load_dest        (load_dest),
    .cand_head        (cand_head),
    .cand_cells       (cand_cells),
    .cand_start       (cand_start),
    .cand_last_bytes  (cand_last_bytes),
    .cand_take        (cand_take)
  );

  // Copy contexts and issue
  logic template_pending;
  logic created;
  logic end_seen;
  logic expand_disabled;
  logic [7:0] match_dest;
  logic return_valid;
  logic [7:0] return_dest;
  logic return_space;
  logic return_accept;
  logic return_to_array;
  logic writeback_valid;
  logic [7:0] writeback_dest;
  logic [CREDIT_WIDTH-1:0] writeback_count;
  logic [7:0] read_dest;
  logic [CREDIT_WIDTH-1:0] read_count;
  logic finished;
  logic [3:0] finished_slot;
  logic abandoned;

  seg_sched_context u_context (
    .clk             (clk),
    .rst             (rst_local),
    .cand_valid      (cand_valid),
    .cand_copy       (cand_copy),
    .cand_end        (cand_end),
    .cand_slot       (cand_slot),
    .cand_dest       (cand_dest),
    .cand_enabled    (cand_enabled),
    .cand_head       (cand_head),
    .cand_cells      (cand_cells),
    .cand_start      (cand_start),
    .cand_last_bytes (cand_last_bytes),
    .cand_take       (cand_take),
    .created         (created),
    .end_seen        (end_seen),
    .expand_disabled (expand_disabled),
    .en_valid        (en_valid),
    .en_word         (en_word),
    .en_data         (en_data),
    .credit_limit    (limit),
    .match_dest      (match_dest),
    .return_valid    (return_valid),
    .return_dest     (return_dest),
    .return_space    (return_space),
    .return_accept   (return_accept),
    .return_to_array (return_to_array),
    .writeback_valid (writeback_valid),
    .writeback_dest  (writeback_dest),
    .writeback_count (writeback_count),
    .read_dest       (read_dest),
    .read_count      (read_count),
    .finished        (finished),
    .finished_slot   (finished_slot),
    .abandoned       (abandoned),
    .withhold        (template_pending),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .hq_valid        (hq_valid),
    .hq_dest         (hq_dest),
    .hq_first        (hq_first),
    .hq_last         (hq_last),
    .hq_bytes        (hq_bytes),
    .hq_skip         (hq_skip),
    .lr_valid        (lr_valid),
    .lr_ready        (lr_ready),
    .lr_block        (lr_block),
    .lr_tag          (lr_tag),
    .lrsp_valid      (lrsp_valid),
    .lrsp_tag        (lrsp_tag),
    .lrsp_next       (lrsp_next)
  );

  seg_sched_credit u_credit (
    .clk             (clk),
    .rst             (rst_local),
    .cr_valid        (cr_valid),
    .cr_dest         (cr_dest),
    .credit_limit    (limit),
    .match_dest      (match_dest),
    .return_valid    (return_valid),
    .return_dest     (return_dest),
    .return_space    (return_space),
    .return_accept   (return_accept),
    .return_to_array (return_to_array),
    .writeback_valid (writeback_valid),
    .writeback_dest  (writeback_dest),
    .writeback_count (writeback_count),
    .read_dest       (read_dest),
    .read_count      (read_count),
    .load            (cand_load),
    .load_dest       (load_dest),
    .credit_overflow (credit_overflow)
  );

  // Register the end of each copy before the slot bookkeeping
  logic done;
  logic [3:0] done_slot;
  logic done_abandoned;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      done <= 1'b0;
      done_abandoned <= 1'b0;
    end
    else begin
      done <= finished;
      done_abandoned <= abandoned;
    end
    done_slot <= finished_slot;
  end

  // Count live copies per packet
  // A slot is cleared as its free is chosen, when no copy is left, so a new
  // packet finds it clean and the take stays off this logic.
  logic free_load;
  logic [3:0] free_index;

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (rst_local) begin
        copies[s] <= '0;
        expanded[s] <= 1'b0;
        any_copy[s] <= 1'b0;
      end
      else if (free_load && free_index == 4'(s)) begin
        expanded[s] <= 1'b0;
        any_copy[s] <= 1'b0;
      end
      else begin
        if (created && cand_slot == 4'(s) && !(done && done_slot == 4'(s))) begin
          copies[s] <= copies[s] + 5'd1;
        end
        else if (done && done_slot == 4'(s) && !(created && cand_slot == 4'(s))) begin
          copies[s] <= copies[s] - 5'd1;
        end
        if (created && cand_slot == 4'(s)) begin
          any_copy[s] <= 1'b1;
        end
        if (end_seen && cand_slot == 4'(s)) begin
          expanded[s] <= 1'b1;
        end
      end
    end
  end

  // Free a packet once its last copy's last read has been issued
  // The bank reads two cycles after issue, while a freed block reaches a bank
  // again only after the free map, the free-block queue and the segmenter.
  logic [S-1:0] free_ready;
  logic [S-1:0] free_pick;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      free_ready[s] = busy[s] && expanded[s] && copies[s] == '0;
    end
  end

  assign free_pick = free_ready & ~(free_ready - 1'b1);

  always_comb begin
    free_index = '0;
    for (int s = 0; s < S; s++) begin
      if (free_pick[s]) begin
        free_index = free_index | 4'(s);
      end
    end
  end

  assign free_load = (!fr_valid || fr_ready) && free_ready != '0;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      fr_valid <= 1'b0;
      fr_slot <= '0;
    end
    else if (!fr_valid || fr_ready) begin
      fr_valid <= free_ready != '0;
      fr_slot <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!fr_valid || fr_ready) begin
      fr_head <= head[free_index];
      fr_tail <= tail[free_index];
    end
  end

  // Count packets that leave with no copy
  always_ff @(posedge clk) begin
    if (rst_local) begin
      zero_copy <= 1'b0;
    end
    else begin
      zero_copy <= end_seen && !created && !any_copy[cand_slot] && !drop[cand_slot];
    end
  end

  // Count disabled copies, one pulse per cycle
  logic [5:0] disabled_backlog;
  logic [5:0] disabled_total;

  assign disabled_total = disabled_backlog + 6'(expand_disabled) + 6'(done_abandoned);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      disabled_backlog <= '0;
      disabled_copy <= 1'b0;
    end
    else begin
      disabled_copy <= disabled_total != '0;
      disabled_backlog <= disabled_total - 6'(disabled_total != '0);
    end
  end

  // Place table accesses
  // The request is registered first. A template or sequence-number access then
  // takes the cycle of an issue. A copy-list access waits until no list is half
  // read, so a packet sees one version of its list.
  logic table_request;
  logic table_template;
  logic table_place;

  assign template_pending = table_request && table_template;
  assign list_pending = table_request && !table_template;
  assign table_place = table_request && (table_template || lookup_idle);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      table_request <= 1'b0;
      table_template <= 1'b0;
      tbl_taken <= 1'b0;
    end
    else begin
      table_request <= tbl_valid && !tbl_taken && !table_place;
      table_template <= tbl_table[1];
      tbl_taken <= table_place;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_table <= '0;
      cfg_index <= '0;
      cfg_wdata <= '0;
    end
    else begin
      cfg_valid <= table_place;
      if (table_place) begin
        cfg_write <= tbl_write;
        cfg_table <= tbl_table;
        cfg_index <= tbl_index;
        cfg_wdata <= tbl_wdata;
      end
    end
  end

  // Check the slot bookkeeping
  logic finished_from_zero;

  assign finished_from_zero = copies[done_slot] == '0 && !(created && cand_slot == done_slot);

  copies_bounded: assert property (@(posedge clk) disable iff (rst_local) !(done && finished_from_zero));
  fixed_issue_slot: assert property (@(posedge clk) disable iff (rst_local)
    !(cfg_valid && cfg_table[1] && hq_valid));

endmodule
