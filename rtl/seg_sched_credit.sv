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

  input  logic issue_valid,
  input  logic [7:0] issue_dest,
  input  logic [CREDIT_WIDTH-1:0] issue_count,
  input  logic issue_to_return,
  input  logic return_in_context,
  input  logic [CREDIT_WIDTH-1:0] return_context_count,

  output logic [7:0] return_dest,
  output logic return_accept,

  input  logic [7:0] read_dest,
  output logic [CREDIT_WIDTH-1:0] read_count,

  output logic credit_overflow
);

  logic [CREDIT_WIDTH-1:0] credit [DESTINATIONS];
  logic return_valid;

  // Register the return once more before the counters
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

  // Accept a return unless it leaves the counter above the limit
  logic [CREDIT_WIDTH-1:0] return_count;

  assign return_count = credit[return_dest];
  assign return_accept = return_valid && (issue_to_return ? return_count <= credit_limit : return_count < credit_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_overflow <= 1'b0;
    end
    else begin
      credit_overflow <= return_valid && !return_accept;
    end
  end

  // Write back the counts of the contexts, or count a return to an idle destination
  // Every context of a destination holds its count, so the array needs no adder per counter.
  logic [CREDIT_WIDTH-1:0] return_count_next;

  assign return_count_next = return_in_context ? return_context_count : return_count + 1'b1;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (rst) begin
        credit[d] <= '0;
      end
      else if (issue_valid && issue_dest == 8'(d)) begin
        credit[d] <= issue_count;
      end
      else if (return_accept && return_dest == 8'(d)) begin
        credit[d] <= return_count_next;
      end
    end
  end

  // Read a counter for a new copy
  assign read_count = credit[read_dest];

endmodule
