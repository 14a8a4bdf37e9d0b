// Destination credit counters

module seg_sched_credit
  import seg_pkg::DESTINATIONS;
  import seg_pkg::CREDIT_WIDTH;
(
  input  logic clk,
  input  logic rst,

  input  logic cr_valid,
  input  logic [7:0] cr_dest,
  input  logic [CREDIT_WIDTH-1:0] credit_limit,

  // Return pipeline: match stage, then apply stage
  output logic [7:0] match_dest,
  output logic return_valid,
  output logic [7:0] return_dest,
  output logic return_space,
  input  logic return_accept,
  input  logic return_to_array,

  // Counts of destinations that lose their last context
  input  logic writeback_valid,
  input  logic [7:0] writeback_dest,
  input  logic [CREDIT_WIDTH-1:0] writeback_count,

  input  logic [7:0] read_dest,
  output logic [CREDIT_WIDTH-1:0] read_count,
  input  logic load,
  input  logic [7:0] load_dest,

  output logic credit_overflow
);

  // The array only holds the count of a destination with no copy context. The
  // contexts of a destination all carry its count, and the last one to finish
  // writes it back through a one-entry buffer that every read bypasses. A
  // return to an idle destination is written a cycle late in the same way.
  localparam int GROUPS = DESTINATIONS / 16;

  logic [DESTINATIONS-1:0][CREDIT_WIDTH-1:0] credit;
  logic [DESTINATIONS-1:0] loaded;

  // Write buffer
  // Each pending write also holds its destination decoded into a group and a
  // member within the group. The decode is done as the write is registered, a
  // cycle before the array write, so the array write starts from flops.
  logic buffer_valid;
  logic [7:0] buffer_dest;
  logic [CREDIT_WIDTH-1:0] buffer_count;
  logic [GROUPS-1:0] buffer_group;
  logic [15:0] buffer_member;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end
    else begin
      buffer_valid <= writeback_valid;
    end
    if (writeback_valid) begin
      buffer_dest <= writeback_dest;
      buffer_count <= writeback_count;
      buffer_group <= GROUPS'(1) << writeback_dest[7:4];
      buffer_member <= 16'd1 << writeback_dest[3:0];
    end
  end

  // Writes that land in the array at the end of this cycle
  logic written_valid;
  logic [7:0] written_dest;
  logic [CREDIT_WIDTH-1:0] written_count;
  logic [GROUPS-1:0] written_group;
  logic [15:0] written_member;

  // Bypass both pending writes, which never hold the same destination
  function automatic logic [CREDIT_WIDTH-1:0] pending(input logic [7:0] dest,
                                                      input logic [CREDIT_WIDTH-1:0] count);
    if (written_valid && written_dest == dest) begin
      return written_count;
    end
    else if (buffer_valid && buffer_dest == dest) begin
      return buffer_count;
    end
    return count;
  endfunction

  // Read the array in two cycles
  // A 256-way read in one cycle neither routes nor meets timing once the unit
  // is spread, so each read first selects within the 16 groups of 16 counters
  // by dest[3:0] and registers the 16 group counts next to their groups. The
  // next cycle selects the group by dest[7:4]. A write that lands at the end of
  // the first cycle is taken into its group's count as it is registered, and
  // the writes still pending in the second cycle are bypassed there as before.
  function automatic logic [GROUPS-1:0][CREDIT_WIDTH-1:0] group_counts(input logic [3:0] member);
    logic [15:0] low;
    logic [GROUPS-1:0][CREDIT_WIDTH-1:0] counts;
    low = 16'd1 << member;
    for (int g = 0; g < GROUPS; g++) begin
      counts[g] = '0;
      for (int i = 0; i < 16; i++) begin
        if (low[i] && loaded[16 * g + i]) begin
          counts[g] = counts[g] | credit[16 * g + i];
        end
      end
      if (written_valid && written_group[g] && written_dest[3:0] == member) begin
        counts[g] = written_count;
      end
      else if (buffer_valid && buffer_group[g] && buffer_dest[3:0] == member) begin
        counts[g] = buffer_count;
      end
    end
    return counts;
  endfunction

  // Register the return twice; the group counts of its counter follow it
  logic match_valid;
  logic [GROUPS-1:0][CREDIT_WIDTH-1:0] match_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_dest <= 8'd0;
      return_valid <= 1'b0;
      return_dest <= 8'd0;
    end
    else begin
      match_valid <= cr_valid;
      match_dest <= cr_dest;
      return_valid <= match_valid;
      return_dest <= match_dest;
    end
  end

  // The group counts are only needed behind a valid return
  always_ff @(posedge clk) begin
    if (match_valid) begin
      match_counts <= group_counts(match_dest[3:0]);
    end
  end

  // Select the group and bypass the writes still pending
  logic [CREDIT_WIDTH-1:0] return_count;

  assign return_count = pending(return_dest, match_counts[return_dest[7:4]]);

  assign return_space = return_count < credit_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      credit_overflow <= 1'b0;
    end
    else begin
      written_valid <= return_to_array;
      credit_overflow <= return_valid && !return_accept;
    end
    written_dest <= return_dest;
    written_count <= return_count + 1'b1;
    written_group <= GROUPS'(1) << return_dest[7:4];
    written_member <= 16'd1 << return_dest[3:0];
  end

  // Keep the candidate's count up to date while it waits for a context
  // The group counts are registered as the candidate is loaded, its group is
  // selected in its first cycle, and the count then follows every array write,
  // so the new copy sees the same count as with a one-cycle read.
  logic [GROUPS-1:0][CREDIT_WIDTH-1:0] load_counts;
  logic load_fresh;
  logic [CREDIT_WIDTH-1:0] read_base;
  logic [CREDIT_WIDTH-1:0] read_stored;

  always_ff @(posedge clk) begin
    if (load) begin
      load_counts <= group_counts(load_dest[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_fresh <= 1'b0;
    end
    else begin
      load_fresh <= load;
    end
  end

  assign read_base = load_fresh ? load_counts[read_dest[7:4]] : read_stored;
  assign read_count = pending(read_dest, read_base);

  always_ff @(posedge clk) begin
    read_stored <= read_count;
  end

  // Drain the returns and write-backs into the array
  logic [DESTINATIONS-1:0] written_select;
  logic [DESTINATIONS-1:0] buffer_select;

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      written_select[d] = written_valid && written_group[d / 16] && written_member[d % 16];
      buffer_select[d] = buffer_valid && buffer_group[d / 16] && buffer_member[d % 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (written_select[d]) begin
        credit[d] <= written_count;
      end
      else if (buffer_select[d]) begin
        credit[d] <= buffer_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (rst) begin
        loaded[d] <= 1'b0;
      end
      else if (written_select[d] || buffer_select[d]) begin
        loaded[d] <= 1'b1;
      end
    end
  end

  separate_writes: assert property (@(posedge clk) disable iff (rst)
    !(written_valid && buffer_valid && written_dest == buffer_dest));
  written_decoded: assert property (@(posedge clk) disable iff (rst)
    !written_valid || (written_group == GROUPS'(1) << written_dest[7:4] && written_member == 16'd1 << written_dest[3:0]));
  buffer_decoded: assert property (@(posedge clk) disable iff (rst)
    !buffer_valid || (buffer_group == GROUPS'(1) << buffer_dest[7:4] && buffer_member == 16'd1 << buffer_dest[3:0]));

  // The candidate's group is selected by read_dest, so it must be the loaded
  // destination in the cycle after the load
  read_follows_load: assert property (@(posedge clk) disable iff (rst)
    !load_fresh || read_dest == $past(load_dest));

endmodule
