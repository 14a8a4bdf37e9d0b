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

  input  logic writeback_valid,
  input  logic [7:0] writeback_dest,
  input  logic [CREDIT_WIDTH-1:0] writeback_count,
  input  logic issue_to_return,
  input  logic return_in_context,
  input  logic [CREDIT_WIDTH-1:0] return_context_count,

  output logic [7:0] return_dest,
  output logic return_accept,

  input  logic [7:0] read_dest,
  output logic [CREDIT_WIDTH-1:0] read_count,

  output logic credit_overflow
);

  // A counter is only current while its destination has no copy context. The
  // head context of a destination holds the count and writes it back when it
  // finishes, so the array takes at most one write-back and one return a cycle.
  logic [DESTINATIONS-1:0][CREDIT_WIDTH-1:0] credit;
  logic [DESTINATIONS-1:0] loaded;

  // Decode the three addresses
  logic [DESTINATIONS-1:0] writeback_select;
  logic [DESTINATIONS-1:0] return_select;
  logic [DESTINATIONS-1:0] early_select;
  logic [DESTINATIONS-1:0] read_select;

  function automatic logic [DESTINATIONS-1:0] decode(input logic [7:0] dest);
    logic [15:0] high;
    logic [15:0] low;
    logic [DESTINATIONS-1:0] select;
    high = 16'd1 << dest[7:4];
    low = 16'd1 << dest[3:0];
    for (int d = 0; d < DESTINATIONS; d++) begin
      select[d] = high[d / 16] & low[d % 16];
    end
    return select;
  endfunction

  assign writeback_select = decode(writeback_dest);
  assign return_select = decode(return_dest);
  assign early_select = decode(cr_dest);
  assign read_select = decode(read_dest);

  // Read the counter of a new copy and the counter of the next return
  logic [CREDIT_WIDTH-1:0] early_count;
  logic [DESTINATIONS-1:0] read_gate;
  logic [DESTINATIONS-1:0] early_gate;

  assign read_gate = read_select & loaded;
  assign early_gate = early_select & loaded;

  always_comb begin
    read_count = '0;
    early_count = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (read_gate[d]) begin
        read_count = read_count | credit[d];
      end
      if (early_gate[d]) begin
        early_count = early_count | credit[d];
      end
    end
  end

  // Register the return once more, with its counter read a cycle ahead
  // The read bypasses this cycle's writes, which land on the same edge.
  logic return_valid;
  logic [CREDIT_WIDTH-1:0] stored_count;
  logic return_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      return_dest <= 8'd0;
    end
    else begin
      return_valid <= cr_valid;
      return_dest <= cr_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid && writeback_dest == cr_dest) begin
      stored_count <= writeback_count;
    end
    else if (return_write && return_dest == cr_dest) begin
      stored_count <= stored_count + 1'b1;
    end
    else begin
      stored_count <= early_count;
    end
  end

  // Accept a return unless it leaves the counter above the limit
  logic [CREDIT_WIDTH-1:0] return_count;

  assign return_count = return_in_context ? return_context_count : stored_count;
  assign return_accept = return_valid && (issue_to_return ? return_count <= credit_limit : return_count < credit_limit);
  assign return_write = return_accept && !return_in_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_overflow <= 1'b0;
    end
    else begin
      credit_overflow <= return_valid && !return_accept;
    end
  end

  // Write back a finished destination, or count a return to an idle one
  // The two never address the same counter, because a return to a destination
  // with a context goes to the context.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (writeback_valid && writeback_select[d]) begin
        credit[d] <= writeback_count;
      end
      else if (return_write && return_select[d]) begin
        credit[d] <= stored_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (rst) begin
        loaded[d] <= 1'b0;
      end
      else if ((writeback_valid && writeback_select[d]) || (return_write && return_select[d])) begin
        loaded[d] <= 1'b1;
      end
    end
  end

  // Check that the two writes never meet
  separate_writes: assert property (@(posedge clk) disable iff (rst)
    !(writeback_valid && return_write && writeback_dest == return_dest));

endmodule
