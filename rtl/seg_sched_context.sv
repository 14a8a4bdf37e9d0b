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
  input  logic cand_enabled,
  input  logic [7:0] cand_head,
  input  logic [7:0] cand_cells,
  input  logic [1:0] cand_start,
  input  logic [6:0] cand_last_bytes,
  output logic cand_take,
  output logic created,
  output logic end_seen,
  output logic expand_disabled,

  input  logic en_valid,
  input  logic [2:0] en_word,
  input  logic [31:0] en_data,

  // Credits
  input  logic [CREDIT_WIDTH-1:0] credit_limit,
  input  logic [7:0] match_dest,
  input  logic return_valid,
  input  logic [7:0] return_dest,
  input  logic return_space,
  output logic return_accept,
  output logic return_to_array,
  output logic writeback_valid,
  output logic [7:0] writeback_dest,
  output logic [CREDIT_WIDTH-1:0] writeback_count,
  output logic [7:0] read_dest,
  input  logic [CREDIT_WIDTH-1:0] read_count,

  // Finished copies
  output logic finished,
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
  logic [N-1:0] last;
  logic [CREDIT_WIDTH-1:0] credit [N];
  logic [N-1:0] wait_on [N];
  logic [N-1:0] eligible;
  logic [N-1:0] return_match;

  // Free context, chosen a cycle ahead
  logic free_any;
  logic [3:0] free_index;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] below;
    below[0] = 1'b0;
    for (int c = 1; c < N; c++) begin
      below[c] = below[c-1] | bits[c-1];
    end
    return bits & ~below;
  endfunction

  // Round-robin choice among eligible contexts
  logic [N-1:0] request;
  logic [N-1:0] above;
  logic [N-1:0] request_above;
  logic [N-1:0] choice;
  logic [N-1:0] grant;
  logic granted;

  logic [N-1:0] disable_hit;

  assign request = withhold ? '0 : eligible;
  assign request_above = request & above;
  assign choice = (request_above != '0) ? lowest(request_above) : lowest(request);

  // Drop a choice whose destination is being disabled, leaving the cycle unused
  assign grant = choice & ~disable_hit;
  assign granted = request != '0 && (choice & disable_hit) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
    end
    else if (request != '0) begin
      above <= ~((choice << 1) - 1'b1) & ~choice;
    end
  end

  // Select the granted context's fields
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

  // Group the contexts of one destination
  // Every context of a destination carries its count. A younger context waits
  // on each older one, so the wait bits in both directions give the group.
  logic [N-1:0] same [N];
  logic [N-1:0] issue_here;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < N; k++) begin
        same[c][k] = (c == k) || wait_on[c][k] || wait_on[k][c];
      end
      issue_here[c] = issue_normal && (grant & same[c]) != '0;
    end
  end

  // Prepare both counts of every context, with and without an issue
  // A return is taken unless it would raise the count above the limit. With an
  // issue to the same destination in the cycle, the count may already be at it.
  logic [N-1:0] return_hit;
  logic [CREDIT_WIDTH-1:0] count_issue [N];
  logic [CREDIT_WIDTH-1:0] count_idle [N];
  logic [N-1:0] positive_issue;
  logic [N-1:0] positive_idle;
  logic [CREDIT_WIDTH-1:0] credit_next [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      return_hit[c] = return_valid && return_match[c] && valid[c];
      count_issue[c] = credit[c] - 1'b1;
      count_idle[c] = credit[c];
      if (return_hit[c] && credit[c] <= credit_limit) begin
        count_issue[c] = credit[c];
      end
      if (return_hit[c] && credit[c] < credit_limit) begin
        count_idle[c] = credit[c] + 1'b1;
      end
      positive_issue[c] = credit[c] != '0 && count_issue[c] != '0;
      positive_idle[c] = count_idle[c] != '0;
      credit_next[c] = issue_here[c] ? count_issue[c] : count_idle[c];
    end
  end

  // Accept the return in a context or in the array
  logic return_in_context;
  logic [CREDIT_WIDTH-1:0] context_count;
  logic issue_to_return;

  always_comb begin
    context_count = '0;
    for (int c = 0; c < N; c++) begin
      if (return_match[c] && valid[c]) begin
        context_count = context_count | credit[c];
      end
    end
  end

  assign return_in_context = (return_match & valid) != '0;
  assign issue_to_return = issue_normal && (grant & return_match) != '0;
  assign return_to_array = return_valid && !return_in_context && return_space;
  assign return_accept = return_valid && (return_in_context
                         ? (issue_to_return ? context_count <= credit_limit : context_count < credit_limit)
                         : return_space);

  // Write back the count of a finishing context
  logic [CREDIT_WIDTH-1:0] grant_issue_count;
  logic [CREDIT_WIDTH-1:0] grant_idle_count;

  always_comb begin
    grant_issue_count = '0;
    grant_idle_count = '0;
    for (int c = 0; c < N; c++) begin
      if (grant[c]) begin
        grant_issue_count = grant_issue_count | count_issue[c];
        grant_idle_count = grant_idle_count | count_idle[c];
      end
    end
  end

  assign writeback_valid = finished;
  assign writeback_dest = grant_dest;
  assign writeback_count = issue_normal ? grant_issue_count : grant_idle_count;

  // Take a candidate: a copy needs a free context unless its destination is disabled
  logic [N-1:0] create;
  logic [N-1:0] match_dest_new;
  logic [N-1:0] survivor;
  logic match_any;
  logic match_single;
  logic [CREDIT_WIDTH-1:0] match_issue_count;
  logic [CREDIT_WIDTH-1:0] match_idle_count;
  logic match_issue_positive;
  logic match_idle_positive;
  logic match_issue;
  logic array_return;
  logic [CREDIT_WIDTH-1:0] credit_new;
  logic new_positive;
  logic new_head;

  assign cand_take = cand_valid && (!cand_copy || !cand_enabled || free_any);
  assign created = cand_valid && cand_copy && cand_enabled && free_any;
  assign end_seen = cand_take && cand_end;
  assign expand_disabled = cand_valid && cand_copy && !cand_enabled;
  assign read_dest = cand_dest;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      create[c] = created && free_index == 4'(c);
      match_dest_new[c] = valid[c] && dest[c] == cand_dest;
      survivor[c] = match_dest_new[c] && !finish[c];
    end
    match_issue_count = '0;
    match_idle_count = '0;
    match_issue_positive = 1'b0;
    match_idle_positive = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (match_dest_new[c]) begin
        match_issue_count = match_issue_count | count_issue[c];
        match_idle_count = match_idle_count | count_idle[c];
        match_issue_positive = match_issue_positive | positive_issue[c];
        match_idle_positive = match_idle_positive | positive_idle[c];
      end
    end
  end

  assign match_any = match_dest_new != '0;
  assign match_single = (match_dest_new & (match_dest_new - 1'b1)) == '0;
  assign match_issue = issue_normal && (grant & match_dest_new) != '0;
  assign array_return = return_to_array && return_dest == cand_dest;

  // A new copy takes the count of its destination's contexts, or the array's
  always_comb begin
    if (!match_any) begin
      credit_new = read_count + CREDIT_WIDTH'(array_return);
      new_positive = read_count != '0 || array_return;
    end
    else if (match_issue) begin
      credit_new = match_issue_count;
      new_positive = match_issue_positive;
    end
    else begin
      credit_new = match_idle_count;
      new_positive = match_idle_positive;
    end
  end

  assign new_head = !match_any || (match_single && (finish & match_dest_new) != '0);

  // Disable active copies on a DEST_ENABLE write

  always_comb begin
    for (int c = 0; c < N; c++) begin
      disable_hit[c] = en_valid && dest[c][7:5] == en_word && !en_data[dest[c][4:0]];
    end
  end

  // Queue one link read in the request register
  // The register is refilled only once empty, which keeps lr_ready off the
  // choice. One read per two cycles is well above one per block.
  logic [N-1:0] link_need;
  logic [N-1:0] link_pick;
  logic [N-1:0] link_load;
  logic load_request;
  logic [3:0] link_index;
  logic [7:0] link_block;

  // A context that left its block before its read was picked has no current
  // block, and reads the link of the block it left, so it never waits forever.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      link_need[c] = valid[c] && !link_wait[c] && !abandon[c]
                     && (!current_ok[c] || (!next_ok[c] && remaining[c] > 8'(3'd4 - {1'b0, phase[c]})));
    end
  end

  assign link_pick = lowest(link_need);
  assign load_request = !lr_valid;
  assign link_load = load_request ? link_pick : '0;

  always_comb begin
    link_index = '0;
    link_block = '0;
    for (int c = 0; c < N; c++) begin
      if (link_pick[c]) begin
        link_index = link_index | 4'(c);
        link_block = link_block | current_block[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
      lr_block <= '0;
      lr_tag <= '0;
    end
    else if (load_request) begin
      lr_valid <= link_need != '0;
      lr_block <= link_block;
      lr_tag <= link_index;
    end
    else if (lr_ready) begin
      lr_valid <= 1'b0;
    end
  end

  // Update the contexts
  logic [N-1:0] answer;
  logic [N-1:0] step;
  logic [N-1:0] valid_next;
  logic [N-1:0] wait_next [N];
  logic answer_valid;
  logic [3:0] answer_tag;
  logic [7:0] answer_next;

  // Register the link answer next to the port
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end
    else begin
      answer_valid <= lrsp_valid;
    end
    answer_tag <= lrsp_tag;
    answer_next <= lrsp_next;
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      answer[c] = answer_valid && answer_tag == 4'(c);
      step[c] = grant[c] && !abandon[c];
      valid_next[c] = (valid[c] && !finish[c]) || create[c];
      wait_next[c] = create[c] ? survivor : wait_on[c] & ~finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (create[c]) begin
        slot[c] <= cand_slot;
        dest[c] <= cand_dest;
        remaining[c] <= cand_cells;
        last[c] <= cand_cells == 8'd1;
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
        credit[c] <= credit_next[c];
        if (disable_hit[c]) begin
          abandon[c] <= 1'b1;
        end
        if (link_load[c]) begin
          link_wait[c] <= 1'b1;
        end
        else if (answer[c]) begin
          link_wait[c] <= 1'b0;
        end

        // Step to the next cell; a block change takes the prefetched link
        if (step[c]) begin
          remaining[c] <= remaining[c] - 8'd1;
          last[c] <= remaining[c] == 8'd2;
          phase[c] <= phase[c] + 2'd1;
          bank[c] <= bank[c] + 2'd1;
          sent[c] <= 1'b1;
        end
        if (step[c] && phase[c] == 2'd3) begin
          next_ok[c] <= 1'b0;
          if (next_ok[c]) begin
            current_block[c] <= next_block[c];
            current_ok[c] <= 1'b1;
          end
          else if (answer[c]) begin
            current_block[c] <= answer_next;
            current_ok[c] <= 1'b1;
          end
          else begin
            current_ok[c] <= 1'b0;
          end
        end
        else if (answer[c]) begin
          if (current_ok[c]) begin
            next_block[c] <= answer_next;
            next_ok[c] <= 1'b1;
          end
          else begin
            current_block[c] <= answer_next;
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
      end
      else begin
        wait_on[c] <= wait_next[c];
      end
    end
  end

  // Match the next return against the contexts a cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      return_match[c] <= create[c] ? cand_dest == match_dest : dest[c] == match_dest;
    end
  end

  // Register eligibility for the next cycle
  // A context is eligible when it heads its destination and either holds a
  // block address and a credit, or is abandoned with no link read in flight.
  // A picked link read counts as in flight even if the request register is
  // still full, to keep lr_ready off this logic.
  logic [N-1:0] eligible_next;
  logic [N-1:0] head_next;
  logic [N-1:0] current_ok_next;
  logic [N-1:0] abandon_next;
  logic [N-1:0] link_wait_next;
  logic [N-1:0] positive_next;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      head_next[c] = (wait_on[c] & ~finish) == '0;
      current_ok_next[c] = current_ok[c] || answer[c];
      if (step[c] && phase[c] == 2'd3) begin
        current_ok_next[c] = next_ok[c] || answer[c];
      end
      abandon_next[c] = abandon[c] || disable_hit[c];
      link_wait_next[c] = (link_wait[c] && !answer[c]) || link_pick[c];
      positive_next[c] = issue_here[c] ? positive_issue[c] : positive_idle[c];
      if (create[c]) begin
        eligible_next[c] = new_head && new_positive;
      end
      else begin
        eligible_next[c] = valid[c] && !finish[c] && head_next[c]
                           && (abandon_next[c] ? !link_wait_next[c] : current_ok_next[c] && positive_next[c]);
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

  // Check one issue per bank, one head per destination and the link answers
  logic [N-1:0] head_of;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      head_of[c] = valid[c] && wait_on[c] == '0;
    end
  end

  single_bank: assert property (@(posedge clk) disable iff (rst) (rd_valid & (rd_valid - 4'd1)) == 4'd0);
  skip_reads_nothing: assert property (@(posedge clk) disable iff (rst) !(hq_skip && rd_valid != 4'd0));
  issue_from_head: assert property (@(posedge clk) disable iff (rst) (grant & ~head_of) == '0);
  link_answer_expected: assert property (@(posedge clk) disable iff (rst)
    !answer_valid || (valid[answer_tag] && link_wait[answer_tag]));

endmodule
