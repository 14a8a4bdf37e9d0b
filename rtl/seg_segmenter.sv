// Cell segmenter

module seg_segmenter
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic cell_valid,
  output logic cell_ready,
  input  logic [511:0] cell_data,
  input  logic [6:0] cell_bytes,
  input  logic cell_first,
  input  logic cell_last,
  input  logic cell_abort,
  input  logic [31:0] cell_tag,

  input  logic blk_valid,
  input  logic [7:0] blk_id,
  output logic blk_take,

  output logic lw_valid,
  output logic [7:0] lw_block,
  output logic [7:0] lw_next,

  output logic [3:0] wr_valid,
  output logic [7:0] wr_addr,
  output logic [511:0] wr_data,
  output logic [31:0] wr_crc,
  output logic [6:0] wr_bytes,
  output logic wr_last,
  input  logic [3:0] wr_done,

  output logic pd_valid,
  input  logic pd_ready,
  output logic [7:0] pd_head,
  output logic [7:0] pd_tail,
  output logic [1:0] pd_start_bank,
  output logic [7:0] pd_cells,
  output logic [6:0] pd_last_bytes,
  output logic pd_multicast,
  output logic [7:0] pd_dest,
  output logic pd_drop,

  output logic rx_packet,
  output logic rx_drop
);

  localparam int COUNT_WIDTH = $clog2(BANK_WRITE_CREDITS + 1);
  localparam int HANDOVER_DEPTH = 4;
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  // Mask of the data bits that feed CRC bit j. Bit i enters 511 - i steps before the end, so its column is
  // the polynomial advanced that many steps with zero data.
  function automatic logic [511:0] crc_mask(input logic [4:0] j);
    logic [511:0] mask;
    logic [31:0] column;
    column = CRC_POLY;
    for (int i = 511; i >= 0; i--) begin
      mask[i] = column[j];
      column = column[0] ? ((column >> 1) ^ CRC_POLY) : (column >> 1);
    end
    return mask;
  endfunction

  localparam logic [31:0] CRC_ZERO = crc32_cell(512'd0);

  // Input stage with the partial CRCs of both halves
  logic c1_valid;
  logic c1_advance;
  logic c1_abort;
  logic c1_first;
  logic c1_last;
  logic c1_reserved;
  logic [6:0] c1_bytes;
  logic c1_multicast;
  logic [7:0] c1_dest;
  logic [511:0] c1_data;
  logic [31:0] c1_crc_low;
  logic [31:0] c1_crc_high;

  logic [31:0] crc_low;
  logic [31:0] crc_high;

  // Take a cell only into an empty stage, so that the wide stage registers never wait for the launch decision.
  // One cell every two cycles is the full ingress rate.
  assign cell_ready = ~c1_valid;

  // Compute the partial CRCs of both halves
  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [511:0] MASK = crc_mask(5'(j));
    assign crc_low[j] = ^(cell_data[255:0] & MASK[255:0]);
    assign crc_high[j] = ^(cell_data[511:256] & MASK[511:256]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else if (cell_ready) begin
      c1_valid <= cell_valid;
    end else if (c1_advance) begin
      c1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_ready) begin
      c1_abort <= cell_abort;
      c1_first <= cell_first;
      c1_last <= cell_last;
      c1_reserved <= |cell_tag[30:8];
      c1_bytes <= cell_bytes;
      c1_multicast <= cell_tag[31];
      c1_dest <= cell_tag[7:0];
      c1_data <= cell_data;
      c1_crc_low <= crc_low;
      c1_crc_high <= crc_high;
    end
  end

  // Packet state
  logic packet_active;
  logic packet_discard;
  logic [7:0] cell_count;
  logic [7:0] head_block;
  logic [7:0] tail_block;
  logic [1:0] start_bank;
  logic [1:0] next_bank;
  logic packet_multicast;
  logic [7:0] packet_dest;

  // Write credits, one counter of writes in flight per bank
  logic [3:0] done_q;
  logic [3:0][COUNT_WIDTH-1:0] in_use;
  logic [3:0][COUNT_WIDTH-1:0] in_use_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 4'd0;
    end else begin
      done_q <= wr_done;
    end
  end

  // Classify the cell at the input stage
  logic at_limit;
  logic write_new;
  logic write_more;
  logic need_write;
  logic need_block;
  logic overflow;
  logic abort_drop;
  logic push;
  logic push_drop;
  logic credit_ok;
  logic queue_space;
  logic launch;
  logic [HANDOVER_DEPTH-1:0] queue_valid;

  assign at_limit = (cell_count == 8'(MAX_CELLS));
  assign write_new = ~c1_abort & c1_first & ~c1_reserved;
  assign write_more = ~c1_abort & ~c1_first & packet_active & ~at_limit;
  assign need_write = write_new | write_more;
  assign need_block = write_new | (cell_count[1:0] == 2'd0);
  assign overflow = ~c1_abort & ~c1_first & packet_active & at_limit;
  assign abort_drop = c1_abort & packet_active;
  assign push = (need_write & c1_last) | overflow | abort_drop;
  assign push_drop = overflow | abort_drop;
  assign credit_ok = (in_use[next_bank] != COUNT_WIDTH'(BANK_WRITE_CREDITS));
  assign queue_space = ~queue_valid[HANDOVER_DEPTH-1];

  assign c1_advance = c1_valid & (~need_write | (credit_ok & (~need_block | blk_valid))) & (~push | queue_space);
  assign launch = c1_advance & need_write;
  assign blk_take = launch & need_block;

  // Advance the packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      packet_discard <= 1'b0;
      cell_count <= 8'd0;
      next_bank <= 2'd0;
    end else if (c1_advance) begin
      if (c1_abort) begin
        packet_active <= 1'b0;
        packet_discard <= 1'b0;
      end else if (c1_first) begin
        packet_active <= ~c1_reserved & ~c1_last;
        packet_discard <= c1_reserved & ~c1_last;
        cell_count <= 8'd1;
      end else if (packet_active) begin
        if (at_limit) begin
          packet_active <= 1'b0;
          packet_discard <= ~c1_last;
        end else begin
          packet_active <= ~c1_last;
          cell_count <= cell_count + 8'd1;
        end
      end else if (packet_discard) begin
        packet_discard <= ~c1_last;
      end
      if (launch) begin
        next_bank <= next_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch && write_new) begin
      head_block <= blk_id;
      start_bank <= next_bank;
      packet_multicast <= c1_multicast;
      packet_dest <= c1_dest;
    end
    if (blk_take) begin
      tail_block <= blk_id;
    end
  end

  // Launch register of the shared write bus
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 4'd0;
      lw_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_valid[b] <= launch & (next_bank == 2'(b));
      end
      lw_valid <= blk_take & write_more;
    end
  end

  // Load the bus fields in every cycle, since wr_valid and lw_valid qualify them
  always_ff @(posedge clk) begin
    wr_addr <= need_block ? blk_id : tail_block;
    wr_data <= c1_data;
    wr_crc <= c1_crc_low ^ c1_crc_high ^ CRC_ZERO;
    wr_bytes <= c1_bytes;
    wr_last <= c1_last;
    lw_block <= tail_block;
    lw_next <= blk_id;
  end

  // Take a credit at launch and return it on wr_done
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      in_use_next[b] = in_use[b];
      if (launch && next_bank == 2'(b)) begin
        in_use_next[b] = in_use_next[b] + COUNT_WIDTH'(1);
      end
      if (done_q[b]) begin
        in_use_next[b] = in_use_next[b] - COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      in_use <= in_use_next;
    end
  end

  // Hand-over queue. Each entry counts, per bank, the writes up to its last cell that are not yet done.
  // The writes of a bank retire in order, so every done belongs to each entry that still waits on that bank.
  typedef struct packed {
    logic [7:0] head;
    logic [7:0] tail;
    logic [1:0] start_bank;
    logic [7:0] cells;
    logic [6:0] last_bytes;
    logic multicast;
    logic [7:0] dest;
    logic drop;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  logic [DESCRIPTOR_BITS-1:0] queue_entry [HANDOVER_DEPTH];
  logic [4*COUNT_WIDTH-1:0] queue_pending [HANDOVER_DEPTH];
  logic [DESCRIPTOR_BITS-1:0] queue_entry_up [HANDOVER_DEPTH];
  logic [4*COUNT_WIDTH-1:0] queue_pending_up [HANDOVER_DEPTH];
  logic [DESCRIPTOR_BITS-1:0] queue_entry_next [HANDOVER_DEPTH];
  logic [4*COUNT_WIDTH-1:0] queue_pending_next [HANDOVER_DEPTH];
  logic [HANDOVER_DEPTH-1:0] queue_valid_next;
  descriptor_t new_entry;
  descriptor_t head_entry;
  logic pop;
  logic [HANDOVER_DEPTH-1:0] queue_before;


  // Describe the packet that ends at this cell
  always_comb begin
    new_entry.head = write_new ? blk_id : head_block;
    new_entry.tail = blk_take ? blk_id : tail_block;
    new_entry.start_bank = write_new ? next_bank : start_bank;
    new_entry.cells = write_new ? 8'd1 : cell_count + {7'd0, launch};
    new_entry.last_bytes = c1_bytes;
    new_entry.multicast = write_new ? c1_multicast : packet_multicast;
    new_entry.dest = write_new ? c1_dest : packet_dest;
    new_entry.drop = push_drop;
  end

  // Shift out at the head, retire done writes, then append
  assign pop = pd_valid & pd_ready;

  always_comb begin
    for (int k = 0; k < HANDOVER_DEPTH - 1; k++) begin
      queue_entry_up[k] = queue_entry[k+1];
      queue_pending_up[k] = queue_pending[k+1];
    end
    queue_entry_up[HANDOVER_DEPTH-1] = '0;
    queue_pending_up[HANDOVER_DEPTH-1] = '0;
  end

  always_comb begin
    queue_valid_next = pop ? {1'b0, queue_valid[HANDOVER_DEPTH-1:1]} : queue_valid;
    for (int k = 0; k < HANDOVER_DEPTH; k++) begin
      queue_entry_next[k] = pop ? queue_entry_up[k] : queue_entry[k];
      queue_pending_next[k] = pop ? queue_pending_up[k] : queue_pending[k];
      for (int b = 0; b < 4; b++) begin
        if (done_q[b] && queue_pending_next[k][b*COUNT_WIDTH +: COUNT_WIDTH] != '0) begin
          queue_pending_next[k][b*COUNT_WIDTH +: COUNT_WIDTH] = queue_pending_next[k][b*COUNT_WIDTH +: COUNT_WIDTH] - COUNT_WIDTH'(1);
        end
      end
    end
    queue_before = {queue_valid_next[HANDOVER_DEPTH-2:0], 1'b1};
    if (c1_advance && push) begin
      for (int k = 0; k < HANDOVER_DEPTH; k++) begin
        if (!queue_valid_next[k] && queue_before[k]) begin
          queue_entry_next[k] = new_entry;
          queue_pending_next[k] = in_use_next;
          queue_valid_next[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HANDOVER_DEPTH; k++) begin
      queue_entry[k] <= queue_entry_next[k];
      queue_pending[k] <= queue_pending_next[k];
    end
  end

  // Offer the head once every bank has retired its writes
  assign head_entry = queue_entry[0];
  assign pd_valid = queue_valid[0] & (queue_pending[0] == '0);
  assign pd_head = head_entry.head;
  assign pd_tail = head_entry.tail;
  assign pd_start_bank = head_entry.start_bank;
  assign pd_cells = head_entry.cells;
  assign pd_last_bytes = head_entry.last_bytes;
  assign pd_multicast = head_entry.multicast;
  assign pd_dest = head_entry.dest;
  assign pd_drop = head_entry.drop;

  // Count packets and drops
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_packet <= 1'b0;
      rx_drop <= 1'b0;
    end else begin
      rx_packet <= c1_advance & push & ~push_drop;
      rx_drop <= c1_advance & ((c1_first & ~c1_abort & c1_reserved) | overflow | (c1_abort & ~packet_discard));
    end
  end

  // Check the credit counters and the ingress framing
  assert property (@(posedge clk) disable iff (rst) !launch || (in_use[next_bank] != COUNT_WIDTH'(BANK_WRITE_CREDITS)));
  assert property (@(posedge clk) disable iff (rst) !(c1_valid && c1_first) || !(packet_active || packet_discard));

endmodule
