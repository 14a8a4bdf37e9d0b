// Copy contexts and issue

module seg_sched_context
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // New copies
  input  logic cand_valid,
  input  logic cand_copy,
  input  logic cand_end,
  input  logic [3:0] cand_slot,
  input  logic [7:0] cand_dest,
  input  logic [7:0] cand_head,
  input  logic [7:0] cand_cells,
  input  logic [1:0] cand_start,
  input  logic [6:0] cand_last_bytes,
  output logic cand_take,
  output logic created,
  output logic end_seen,
  output logic expand_disabled,

  input  logic [DESTINATIONS-1:0] dest_enable,
  input  logic en_valid,
  input  logic [2:0] en_word,
  input  logic [31:0] en_data,

  // Credits
  output logic finished,
  output logic [7:0] issue_dest,
  output logic [CREDIT_WIDTH-1:0] issue_count,
  output logic issue_to_return,
  output logic return_in_context,
  output logic [CREDIT_WIDTH-1:0] return_context_count,
  input  logic [7:0] return_dest,
  input  logic return_accept,
  output logic [7:0] read_dest,
  input  logic [CREDIT_WIDTH-1:0] read_count,

  // Finished copies
  output logic [3:0] finished_slot,
  output logic abandoned,

  input  logic withhold,

  // Issue register
  output logic [3:0] rd_valid,
  output logic [3:0][7:0] rd_addr,
  output logic hq_valid,
  output logic [7:0] hq_dest,
  output logic hq_first,
  output logic hq_last,
  output logic [6:0] hq_bytes,
  output logic hq_skip,

  // Link reads
  output logic lr_valid,
  input  logic lr_ready,
  output logic [7:0] lr_block,
  output logic [3:0] lr_tag,
  input  logic lrsp_valid,
  input  logic [3:0] lrsp_tag,
  input  logic [7:0] lrsp_next
);

  localparam int N = CONTEXTS;

  // Context state
  logic [N-1:0] valid;
  logic [3:0] slot [N];
  logic [7:0] dest [N];
  logic [7:0] remaining [N];
  logic [1:0] phase [N];
  logic [1:0] bank [N];
  logic [6:0] last_bytes [N];
  logic [7:0] current_block [N];
  logic [N-1:0] current_ok;
  logic [7:0] next_block [N];
  logic [N-1:0] next_ok;
  logic [N-1:0] link_wait;
  logic [N-1:0] abandon;
  logic [N-1:0] sent;
  logic [CREDIT_WIDTH-1:0] credit [N];
  logic [N-1:0] wait_on [N];
  logic [N-1:0] head;
  logic [N-1:0] eligible;

  // Free context, chosen a cycle ahead
  logic free_any;
  logic [3:0] free_index;

  // Round-robin choice among eligible contexts
  logic [N-1:0] request;
  logic [N-1:0] above;
  logic [N-1:0] request_above;
  logic [N-1:0] grant;
  logic granted;

  assign request = withhold ? '0 : eligible;
  assign request_above = request & above;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  assign grant = (request_above != '0) ? lowest(request_above) : lowest(request);
  assign granted = request != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
    end
    else if (granted) begin
      above <= ~((grant << 1) - 1'b1) & ~grant;
    end
  end

  // Select the granted context's fields
  logic [N-1:0] last;
  logic grant_abandon;
  logic grant_sent;
  logic grant_last;
  logic [1:0] grant_bank;
  logic [7:0] grant_block;
  logic [7:0] grant_dest;
  logic [6:0] grant_bytes;
  logic [3:0] grant_slot;
  logic [N-1:0] finish;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      last[c] = remaining[c] == 8'd1;
    end
  end

  always_comb begin
    grant_abandon = 1'b0;
    grant_sent = 1'b0;
    grant_last = 1'b0;
    grant_bank = '0;
    grant_block = '0;
    grant_dest = '0;
    grant_bytes = '0;
    grant_slot = '0;
    for (int c = 0; c < N; c++) begin
      if (grant[c]) begin
        grant_abandon = grant_abandon | abandon[c];
        grant_sent = grant_sent | sent[c];
        grant_last = grant_last | last[c];
        grant_bank = grant_bank | bank[c];
        grant_block = grant_block | current_block[c];
        grant_dest = grant_dest | dest[c];
        grant_bytes = grant_bytes | (last[c] ? last_bytes[c] : 7'd64);
        grant_slot = grant_slot | slot[c];
      end
    end
  end

  logic issue_normal;

  assign finish = grant & (abandon | last);
  assign issue_normal = granted && !grant_abandon;
  assign issue_dest = grant_dest;
  assign finished = granted && (grant_abandon || grant_last);
  assign finished_slot = grant_slot;
  assign abandoned = granted && grant_abandon;

  // Load the issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      hq_valid <= 1'b0;
      hq_skip <= 1'b0;
      hq_first <= 1'b0;
      hq_last <= 1'b0;
      hq_bytes <= '0;
      hq_dest <= '0;
      rd_addr <= '0;
    end
    else begin
      rd_valid <= issue_normal ? 4'(1) << grant_bank : 4'd0;
      hq_valid <= issue_normal || (abandoned && grant_sent);
      hq_skip <= abandoned && grant_sent;
      hq_first <= issue_normal && !grant_sent;
      hq_last <= issue_normal && grant_last;
      hq_bytes <= issue_normal ? grant_bytes : 7'd0;
      if (granted) begin
        hq_dest <= grant_dest;
      end
      if (issue_normal) begin
        rd_addr <= {4{grant_block}};
      end
    end
  end

  // Take a candidate: a copy needs a free context unless its destination is disabled
  logic enabled;
  logic [N-1:0] create;
  logic [N-1:0] match_new;
  logic [N-1:0] match_dest;
  logic [N-1:0] match_return;
  logic [N-1:0] issue_hit;

  assign enabled = dest_enable[cand_dest];
  assign cand_take = cand_valid && (!cand_copy || !enabled || free_any);
  assign created = cand_valid && cand_copy && enabled && free_any;
  assign end_seen = cand_take && cand_end;
  assign expand_disabled = cand_valid && cand_copy && !enabled;
  assign read_dest = cand_dest;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      create[c] = created && free_index == 4'(c);
      match_dest[c] = valid[c] && dest[c] == cand_dest;
      match_new[c] = match_dest[c] && !finish[c];
      match_return[c] = valid[c] && head[c] && dest[c] == return_dest;
      issue_hit[c] = issue_normal && grant[c];
    end
  end

  assign issue_to_return = issue_normal && (grant & match_return) != '0;
  assign return_in_context = match_return != '0;

  // Track each destination's credits in its head context
  // Only the oldest context of a destination counts. The next one takes the
  // count when the head finishes, and a new copy with no context reads the array.
  logic [CREDIT_WIDTH-1:0] credit_next [N];
  logic [CREDIT_WIDTH-1:0] credit_new;
  logic issue_count_zero;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      credit_next[c] = credit[c];
      if (return_accept && match_return[c] && !issue_hit[c]) begin
        credit_next[c] = credit[c] + 1'b1;
      end
      else if (issue_hit[c] && !(return_accept && match_return[c])) begin
        credit_next[c] = credit[c] - 1'b1;
      end
    end
    issue_count = '0;
    return_context_count = '0;
    for (int c = 0; c < N; c++) begin
      if (grant[c]) begin
        issue_count = issue_count | credit_next[c];
      end
      if (match_return[c]) begin
        return_context_count = return_context_count | credit[c];
      end
    end
    if (match_dest != '0) begin
      credit_new = issue_count;
    end
    else if (return_accept && return_dest == cand_dest) begin
      credit_new = read_count + 1'b1;
    end
    else begin
      credit_new = read_count;
    end
  end

  assign issue_count_zero = issue_count == '0;

  // Disable active copies on a DEST_ENABLE write
  logic [N-1:0] disable_hit;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      disable_hit[c] = en_valid && dest[c][7:5] == en_word && !en_data[dest[c][4:0]];
    end
  end

  // Choose the context for a link read
  logic [N-1:0] link_need;
  logic [N-1:0] link_pick;
  logic [3:0] link_index;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      link_need[c] = valid[c] && current_ok[c] && !next_ok[c] && !link_wait[c] && !abandon[c]
                     && remaining[c] > 8'(3'd4 - {1'b0, phase[c]});
    end
  end

  assign link_pick = lowest(link_need);
  assign lr_valid = link_need != '0;

  always_comb begin
    link_index = '0;
    lr_block = '0;
    for (int c = 0; c < N; c++) begin
      if (link_pick[c]) begin
        link_index = link_index | 4'(c);
        lr_block = lr_block | current_block[c];
      end
    end
  end

  assign lr_tag = link_index;

  // Update the contexts
  logic [N-1:0] valid_next;
  logic [N-1:0] answer;
  logic [N-1:0] eligible_next;
  logic [N-1:0] wait_next [N];
  logic [N-1:0] handoff;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      answer[c] = lrsp_valid && lrsp_tag == 4'(c);
      valid_next[c] = (valid[c] && !finish[c]) || create[c];
      wait_next[c] = create[c] ? match_new : wait_on[c] & ~finish;
      handoff[c] = !head[c] && (wait_on[c] & ~finish) == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (create[c]) begin
        slot[c] <= cand_slot;
        dest[c] <= cand_dest;
        remaining[c] <= cand_cells;
        phase[c] <= 2'd0;
        bank[c] <= cand_start;
        last_bytes[c] <= cand_last_bytes;
        current_block[c] <= cand_head;
        current_ok[c] <= 1'b1;
        next_ok[c] <= 1'b0;
        link_wait[c] <= 1'b0;
        abandon[c] <= 1'b0;
        sent[c] <= 1'b0;
        credit[c] <= credit_new;
      end
      else begin
        credit[c] <= handoff[c] ? issue_count : credit_next[c];
        if (disable_hit[c]) begin
          abandon[c] <= 1'b1;
        end
        if (lr_valid && lr_ready && link_pick[c]) begin
          link_wait[c] <= 1'b1;
        end
        else if (answer[c]) begin
          link_wait[c] <= 1'b0;
        end

        // Step to the next cell; a block change takes the prefetched link
        if (grant[c] && !abandon[c]) begin
          remaining[c] <= remaining[c] - 8'd1;
          phase[c] <= phase[c] + 2'd1;
          bank[c] <= bank[c] + 2'd1;
          sent[c] <= 1'b1;
        end
        if (grant[c] && !abandon[c] && phase[c] == 2'd3) begin
          next_ok[c] <= 1'b0;
          if (next_ok[c]) begin
            current_block[c] <= next_block[c];
            current_ok[c] <= 1'b1;
          end
          else if (answer[c]) begin
            current_block[c] <= lrsp_next;
            current_ok[c] <= 1'b1;
          end
          else begin
            current_ok[c] <= 1'b0;
          end
        end
        else if (answer[c]) begin
          if (current_ok[c]) begin
            next_block[c] <= lrsp_next;
            next_ok[c] <= 1'b1;
          end
          else begin
            current_block[c] <= lrsp_next;
            current_ok[c] <= 1'b1;
          end
        end
      end
    end
  end

  // Keep the order of copies per destination
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (rst) begin
        wait_on[c] <= '0;
        head[c] <= 1'b1;
      end
      else begin
        wait_on[c] <= wait_next[c];
        head[c] <= wait_next[c] == '0;
      end
    end
  end

  // Register eligibility for the next cycle
  logic [N-1:0] current_ok_next;
  logic [N-1:0] abandon_next;
  logic [N-1:0] link_wait_next;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      current_ok_next[c] = current_ok[c] || answer[c];
      if (grant[c] && !abandon[c] && phase[c] == 2'd3) begin
        current_ok_next[c] = next_ok[c] || answer[c];
      end
      abandon_next[c] = abandon[c] || disable_hit[c];
      link_wait_next[c] = (link_wait[c] && !answer[c]) || (lr_valid && lr_ready && link_pick[c]);
      if (create[c]) begin
        eligible_next[c] = match_new == '0 && credit_new != '0;
      end
      else begin
        eligible_next[c] = valid_next[c] && wait_next[c] == '0
                           && (abandon_next[c] ? !link_wait_next[c] : current_ok_next[c]
                               && (handoff[c] ? !issue_count_zero : credit_next[c] != '0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      eligible <= '0;
    end
    else begin
      valid <= valid_next;
      eligible <= eligible_next;
    end
  end

  // Pick a free context for the next cycle
  logic [N-1:0] free_pick;

  assign free_pick = lowest(~valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any <= 1'b1;
      free_index <= '0;
    end
    else begin
      free_any <= valid_next != '1;
      free_index <= '0;
      for (int c = 0; c < N; c++) begin
        if (free_pick[c]) begin
          free_index <= 4'(c);
        end
      end
    end
  end

  // Check one issue per bank and one active copy per destination
  single_bank: assert property (@(posedge clk) disable iff (rst) (rd_valid & (rd_valid - 4'd1)) == 4'd0);
  skip_reads_nothing: assert property (@(posedge clk) disable iff (rst) !(hq_skip && rd_valid != 4'd0));
  link_answer_expected: assert property (@(posedge clk) disable iff (rst)
    !lrsp_valid || (valid[lrsp_tag] && link_wait[lrsp_tag]));

endmodule
