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

  // Packet slots
  logic [S-1:0] busy;
  logic [S-1:0] expanded;
  logic [S-1:0] any_copy;
  logic [S-1:0] drop;
  logic [S-1:0] freeing;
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

  // Store a new packet in the slot chosen a cycle ahead
  always_ff @(posedge clk) begin
    if (take) begin
      head[take_slot] <= pd_head;
      tail[take_slot] <= pd_tail;
      cells[take_slot] <= pd_cells;
      start[take_slot] <= pd_start_bank;
      last_bytes[take_slot] <= pd_last_bytes;
      drop[take_slot] <= pd_drop;
    end
  end

  logic [S-1:0] busy_next;
  logic [S-1:0] slot_pick;

  always_comb begin
    busy_next = busy;
    if (take) begin
      busy_next[take_slot] = 1'b1;
    end
    if (release_slot) begin
      busy_next[fr_slot] = 1'b0;
    end
  end

  assign slot_pick = ~busy_next & ~(~busy_next - 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      pd_ready <= 1'b0;
      take_slot <= '0;
    end
    else begin
      busy <= busy_next;
      pd_ready <= busy_next != '1;
      take_slot <= '0;
      for (int s = 0; s < S; s++) begin
        if (slot_pick[s]) begin
          take_slot <= 4'(s);
        end
      end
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
  logic [7:0] cand_head;
  logic [7:0] cand_cells;
  logic [1:0] cand_start;
  logic [6:0] cand_last_bytes;
  logic cand_take;

  seg_sched_expand u_expand (
    .clk              (clk),
    .rst              (rst),
    .push_valid       (take),
    .push_slot        (take_slot),
    .push_multicast   (pd_multicast),
    .push_drop        (pd_drop),
    .push_dest        (pd_dest),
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
    .cand_valid       (cand_valid),
    .cand_copy        (cand_copy),
    .cand_end         (cand_end),
    .cand_slot        (cand_slot),
    .cand_dest        (cand_dest),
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
  logic [7:0] issue_dest;
  logic [CREDIT_WIDTH-1:0] issue_count;
  logic issue_to_return;
  logic return_in_context;
  logic [CREDIT_WIDTH-1:0] return_context_count;
  logic [7:0] return_dest;
  logic return_accept;
  logic [7:0] read_dest;
  logic [CREDIT_WIDTH-1:0] read_count;
  logic finished;
  logic [3:0] finished_slot;
  logic abandoned;

  seg_sched_context u_context (
    .clk             (clk),
    .rst             (rst),
    .cand_valid      (cand_valid),
    .cand_copy       (cand_copy),
    .cand_end        (cand_end),
    .cand_slot       (cand_slot),
    .cand_dest       (cand_dest),
    .cand_head       (cand_head),
    .cand_cells      (cand_cells),
    .cand_start      (cand_start),
    .cand_last_bytes (cand_last_bytes),
    .cand_take       (cand_take),
    .created         (created),
    .end_seen        (end_seen),
    .expand_disabled (expand_disabled),
    .dest_enable     (dest_enable),
    .en_valid        (en_wr_valid),
    .en_word         (en_wr_word),
    .en_data         (en_wr_data),
    .issue_dest      (issue_dest),
    .issue_count     (issue_count),
    .issue_to_return (issue_to_return),
    .return_in_context (return_in_context),
    .return_context_count (return_context_count),
    .return_dest     (return_dest),
    .return_accept   (return_accept),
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
    .rst             (rst),
    .cr_valid        (cr_valid),
    .cr_dest         (cr_dest),
    .credit_limit    (credit_limit),
    .writeback_valid (finished),
    .writeback_dest  (issue_dest),
    .writeback_count (issue_count),
    .issue_to_return (issue_to_return),
    .return_in_context (return_in_context),
    .return_context_count (return_context_count),
    .return_dest     (return_dest),
    .return_accept   (return_accept),
    .read_dest       (read_dest),
    .read_count      (read_count),
    .credit_overflow (credit_overflow)
  );

  // Count live copies per packet
  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (rst) begin
        copies[s] <= '0;
        expanded[s] <= 1'b0;
        any_copy[s] <= 1'b0;
      end
      else if (take && take_slot == 4'(s)) begin
        copies[s] <= '0;
        expanded[s] <= 1'b0;
        any_copy[s] <= 1'b0;
      end
      else begin
        if (created && cand_slot == 4'(s) && !(finished && finished_slot == 4'(s))) begin
          copies[s] <= copies[s] + 5'd1;
        end
        else if (finished && finished_slot == 4'(s) && !(created && cand_slot == 4'(s))) begin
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
      free_ready[s] = busy[s] && expanded[s] && copies[s] == '0 && !freeing[s];
    end
  end

  assign free_pick = free_ready & ~(free_ready - 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
      fr_slot <= '0;
      freeing <= '0;
    end
    else begin
      if (release_slot) begin
        freeing[fr_slot] <= 1'b0;
      end
      if (!fr_valid || fr_ready) begin
        fr_valid <= free_ready != '0;
        for (int s = 0; s < S; s++) begin
          if (free_pick[s]) begin
            fr_slot <= 4'(s);
            freeing[s] <= 1'b1;
          end
        end
      end
    end
  end

  assign fr_head = head[fr_slot];
  assign fr_tail = tail[fr_slot];

  // Count packets that leave with no copy
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_copy <= 1'b0;
    end
    else begin
      zero_copy <= end_seen && !created && !any_copy[cand_slot] && !drop[cand_slot];
    end
  end

  // Count disabled copies, one pulse per cycle
  logic [5:0] disabled_backlog;
  logic [5:0] disabled_total;

  assign disabled_total = disabled_backlog + 6'(expand_disabled) + 6'(abandoned);

  always_ff @(posedge clk) begin
    if (rst) begin
      disabled_backlog <= '0;
      disabled_copy <= 1'b0;
    end
    else begin
      disabled_copy <= disabled_total != '0;
      disabled_backlog <= disabled_total - 6'(disabled_total != '0);
    end
  end

  // Place table accesses
  // A template or sequence-number access takes the cycle of an issue. A copy-list
  // access waits until no list is half read, so a packet sees one version of its list.
  logic list_place;

  assign template_pending = tbl_valid && tbl_table[1];
  assign list_pending = tbl_valid && !tbl_table[1];
  assign list_place = list_pending && lookup_idle;
  assign tbl_taken = template_pending || list_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_table <= '0;
      cfg_index <= '0;
      cfg_wdata <= '0;
    end
    else begin
      cfg_valid <= tbl_taken;
      if (tbl_taken) begin
        cfg_write <= tbl_write;
        cfg_table <= tbl_table;
        cfg_index <= tbl_index;
        cfg_wdata <= tbl_wdata;
      end
    end
  end

  // Check the slot bookkeeping
  logic finished_from_zero;

  assign finished_from_zero = copies[finished_slot] == '0 && !(created && cand_slot == finished_slot);

  copies_bounded: assert property (@(posedge clk) disable iff (rst) !(finished && finished_from_zero));
  fixed_issue_slot: assert property (@(posedge clk) disable iff (rst)
    !(cfg_valid && cfg_table[1] && hq_valid));

endmodule
