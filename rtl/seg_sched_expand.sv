// Multicast expansion

module seg_sched_expand
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Packets in arrival order
  input  logic push_valid,
  input  logic [3:0] push_slot,
  input  logic push_multicast,
  input  logic push_drop,
  input  logic [7:0] push_dest,

  // Copy-list lookups
  output logic cl_req_valid,
  output logic [8:0] cl_req_index,
  input  logic cl_rsp_valid,
  input  logic [63:0] cl_rsp_data,
  input  logic list_hold,
  output logic lookup_idle,
  output logic list_error,

  // Slot fields of the descriptor being split
  output logic [3:0] field_slot,
  input  logic [7:0] field_head,
  input  logic [7:0] field_cells,
  input  logic [1:0] field_start,
  input  logic [6:0] field_last_bytes,

  // Destination enables
  input  logic [DESTINATIONS-1:0] dest_enable,
  input  logic en_valid,
  input  logic [2:0] en_word,
  input  logic [31:0] en_data,

  // One destination at a time
  output logic cand_valid,
  output logic cand_copy,
  output logic cand_end,
  output logic [3:0] cand_slot,
  output logic [7:0] cand_dest,
  output logic cand_enabled,
  output logic cand_load,
  output logic [7:0] load_dest,
  output logic [7:0] cand_head,
  output logic [7:0] cand_cells,
  output logic [1:0] cand_start,
  output logic [6:0] cand_last_bytes,
  input  logic cand_take
);

  localparam int STAGES = 6;
  localparam int BUFFER_DEPTH = 8;
  localparam int MAX_DESCRIPTORS = 64;

  // Packet order queue
  typedef struct packed {
    logic [3:0] slot;
    logic multicast;
    logic drop;
    logic [7:0] dest;
  } order_t;

  order_t order [PACKET_SLOTS];
  logic [4:0] write_pointer;
  logic [4:0] lookup_pointer;
  logic [4:0] commit_pointer;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      order[write_pointer[3:0]] <= {push_slot, push_multicast, push_drop, push_dest};
    end
  end

  // Lookup pipeline, aligned with the edit's four cycles and the response register
  typedef struct packed {
    logic first;
    logic multicast;
    logic drop;
    logic [3:0] slot;
    logic [4:0] position;
    logic [6:0] count;
    logic [7:0] dest;
  } stage_t;

  stage_t [STAGES-1:0] stage;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_request;
  stage_t issue_entry;
  logic issue;
  logic issue_request;
  logic squash;

  logic continue_valid;
  logic [3:0] continue_slot;
  logic [8:0] continue_index;
  logic [6:0] continue_count;

  logic response_valid;
  logic [63:0] response_data;

  // Register the response next to the port
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= cl_rsp_valid;
    end
    response_data <= cl_rsp_data;
  end

  // Count the descriptors held or on their way
  logic [3:0] buffer_count;
  logic [3:0] flight_count;
  logic room;

  always_comb begin
    flight_count = '0;
    for (int s = 0; s < STAGES; s++) begin
      flight_count = flight_count + 4'(stage_valid[s]);
    end
  end

  assign room = buffer_count + flight_count < 4'(BUFFER_DEPTH);

  // Pick the next lookup: a list continuation first, then the next packet
  order_t next_packet;
  logic packet_ready;

  assign next_packet = order[lookup_pointer[3:0]];
  assign packet_ready = lookup_pointer != write_pointer && !list_hold;

  always_comb begin
    issue = 1'b0;
    issue_request = 1'b0;
    issue_entry = '0;
    if (!squash && room) begin
      if (continue_valid) begin
        issue = 1'b1;
        issue_request = 1'b1;
        issue_entry.multicast = 1'b1;
        issue_entry.slot = continue_slot;
        issue_entry.count = continue_count;
      end
      else if (packet_ready) begin
        issue = 1'b1;
        issue_request = next_packet.multicast && !next_packet.drop;
        issue_entry.first = 1'b1;
        issue_entry.multicast = next_packet.multicast;
        issue_entry.drop = next_packet.drop;
        issue_entry.slot = next_packet.slot;
        issue_entry.position = lookup_pointer;
        issue_entry.count = 7'd1;
        issue_entry.dest = next_packet.dest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_req_valid <= 1'b0;
      cl_req_index <= '0;
    end
    else begin
      cl_req_valid <= issue && issue_request;
      if (issue && issue_request) begin
        cl_req_index <= continue_valid ? continue_index : {1'b0, next_packet.dest};
      end
    end
  end

  // Decode the descriptor at the end of the pipeline
  stage_t done;
  logic done_valid;
  logic [DESC_DESTS-1:0] done_mask;
  logic [DESC_DESTS*8-1:0] done_dests;
  logic done_end;
  logic done_continue;

  assign done = stage[STAGES-1];
  assign done_valid = stage_valid[STAGES-1];

  always_comb begin
    done_mask = '0;
    done_dests = '0;
    done_end = 1'b1;
    done_continue = 1'b0;
    if (done.multicast && !done.drop) begin
      for (int j = 0; j < DESC_DESTS; j++) begin
        done_mask[j] = response_data[9*j+8];
        done_dests[8*j +: 8] = response_data[9*j +: 8];
      end
      done_continue = !response_data[DESC_LAST_BIT] && done.count != 7'(MAX_DESCRIPTORS);
      done_end = !done_continue;
    end
    else if (!done.drop) begin
      done_mask[0] = 1'b1;
      done_dests[7:0] = done.dest;
    end
  end

  assign squash = done_valid && done_continue;

  // Advance the pipeline; a continuation cancels the later packets' lookups
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      stage_valid <= '0;
      stage_request <= '0;
    end
    else begin
      stage <= {stage[STAGES-2:0], issue ? issue_entry : stage_t'(0)};
      stage_valid <= {stage_valid[STAGES-2:0] & ~{(STAGES-1){squash}}, issue};
      stage_request <= {stage_request[STAGES-2:0], issue && issue_request};
    end
  end

  // Move the queue pointers
  logic [4:0] commit_next;

  assign commit_next = (done_valid && done.first) ? done.position + 5'd1 : commit_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      lookup_pointer <= '0;
      commit_pointer <= '0;
    end
    else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      commit_pointer <= commit_next;
      if (squash) begin
        lookup_pointer <= commit_next;
      end
      else if (issue && !continue_valid) begin
        lookup_pointer <= lookup_pointer + 5'd1;
      end
    end
  end

  // Hold the link of a list that goes on
  always_ff @(posedge clk) begin
    if (rst) begin
      continue_valid <= 1'b0;
      list_error <= 1'b0;
    end
    else begin
      if (squash) begin
        continue_valid <= 1'b1;
      end
      else if (issue) begin
        continue_valid <= 1'b0;
      end
      list_error <= done_valid && done.multicast && !done.drop && !response_data[DESC_LAST_BIT]
                    && done.count == 7'(MAX_DESCRIPTORS);
    end
    if (squash) begin
      continue_slot <= done.slot;
      continue_index <= response_data[DESC_LAST_BIT-1:DESC_LINK_LSB];
      continue_count <= done.count + 7'd1;
    end
  end

  // Report when no lookup is in the edit or about to be issued
  always_comb begin
    lookup_idle = !continue_valid;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_request[s]) begin
        lookup_idle = 1'b0;
      end
    end
  end

  // Descriptor buffer
  typedef struct packed {
    logic [3:0] slot;
    logic [DESC_DESTS-1:0] mask;
    logic [DESC_DESTS*8-1:0] dests;
    logic last;
  } entry_t;

  entry_t buffer [BUFFER_DEPTH];
  logic [2:0] buffer_read;
  logic [2:0] buffer_write;
  logic buffer_pop;
  logic buffer_push;

  assign buffer_push = done_valid;

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_write] <= {done.slot, done_mask, done_dests, done_end};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end
    else begin
      if (buffer_push) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_push) - 4'(buffer_pop);
    end
  end

  // Split the current descriptor into candidates
  logic desc_valid;
  entry_t desc;
  logic [DESC_DESTS*8-1:0] desc_dests;
  logic [DESC_DESTS-1:0] desc_pick;
  logic [DESC_DESTS-1:0] desc_rest;
  logic [7:0] desc_dest;
  logic cand_free;
  logic desc_done;

  assign field_slot = desc.slot;
  assign desc_dests = desc.dests;
  assign cand_free = !cand_valid || cand_take;
  assign desc_pick = desc.mask & ~(desc.mask - 1'b1);
  assign desc_rest = desc.mask & ~desc_pick;
  assign desc_done = desc_valid && cand_free && desc_rest == '0;
  assign buffer_pop = buffer_count != '0 && (!desc_valid || desc_done);

  // The destination of the lowest set bit of a mask
  function automatic logic [7:0] first_dest(input logic [DESC_DESTS-1:0] mask,
                                            input logic [DESC_DESTS*8-1:0] dests);
    logic [DESC_DESTS-1:0] pick;
    logic [7:0] dest;
    pick = mask & ~(mask - 1'b1);
    dest = '0;
    for (int j = 0; j < DESC_DESTS; j++) begin
      if (pick[j]) begin
        dest = dest | dests[8*j +: 8];
      end
    end
    return dest;
  endfunction

  // The candidate's destination is picked a cycle ahead and registered beside
  // the descriptor, so the 256-way credit and enable reads that follow it start
  // from a register. It changes exactly when the descriptor's mask or
  // destinations change, so it always equals the pick of the current mask.
  // The head entry is named as a whole: a field select through the unpacked
  // buffer index stops Icarus Verilog's elaboration (the four-state check)
  entry_t buffer_head;

  assign buffer_head = buffer[buffer_read];

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      desc_dest <= first_dest(buffer_head.mask, buffer_head.dests);
    end
    else if (desc_valid && cand_free) begin
      desc_dest <= first_dest(desc_rest, desc.dests);
    end
  end

  desc_dest_current: assert property (@(posedge clk) disable iff (rst)
    !desc_valid || desc_dest == first_dest(desc.mask, desc_dests));

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end
    else if (buffer_pop) begin
      desc_valid <= 1'b1;
    end
    else if (desc_done) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      desc <= buffer[buffer_read];
    end
    else if (desc_valid && cand_free) begin
      desc.mask <= desc_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end
    else if (cand_free) begin
      cand_valid <= desc_valid && (desc.mask != '0 || desc.last);
    end
  end

  always_ff @(posedge clk) begin
    if (cand_free && desc_valid) begin
      cand_copy <= desc.mask != '0;
      cand_end <= desc.last && desc_rest == '0;
      cand_slot <= desc.slot;
      cand_dest <= desc_dest;
      cand_head <= field_head;
      cand_cells <= field_cells;
      cand_start <= field_start;
      cand_last_bytes <= field_last_bytes;
    end
  end

  assign cand_load = cand_free && desc_valid;
  assign load_dest = desc_dest;

  // Look up the candidate's enable as it is loaded, and follow later writes
  // The registered enables lag the write port by a cycle, so a write in this
  // cycle overrides the lookup.
  logic [7:0] enable_dest;
  logic enable_kept;

  assign enable_dest = cand_load ? desc_dest : cand_dest;
  assign enable_kept = cand_load ? dest_enable[desc_dest] : cand_enabled;

  always_ff @(posedge clk) begin
    if (en_valid && en_word == enable_dest[7:5]) begin
      cand_enabled <= en_data[enable_dest[4:0]];
    end
    else begin
      cand_enabled <= enable_kept;
    end
  end

  // Check the edit's answer timing
  response_aligned: assert property (@(posedge clk) disable iff (rst)
    response_valid == stage_request[STAGES-1]);

endmodule
