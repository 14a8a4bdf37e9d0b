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
  logic [DESTINATIONS-1:0][CREDIT_WIDTH-1:0] credit;
  logic [DESTINATIONS-1:0] loaded;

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

  // Write buffer
  logic buffer_valid;
  logic [7:0] buffer_dest;
  logic [CREDIT_WIDTH-1:0] buffer_count;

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
    end
  end

  // Read the array for the next candidate and for the next return
  logic [DESTINATIONS-1:0] load_select;
  logic [DESTINATIONS-1:0] match_select;
  logic [CREDIT_WIDTH-1:0] load_array;
  logic [CREDIT_WIDTH-1:0] match_array;
  logic written_valid;
  logic [7:0] written_dest;
  logic [CREDIT_WIDTH-1:0] written_count;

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

  assign load_select = decode(load_dest) & loaded;
  assign match_select = decode(match_dest) & loaded;

  always_comb begin
    load_array = '0;
    match_array = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (load_select[d]) begin
        load_array = load_array | credit[d];
      end
      if (match_select[d]) begin
        match_array = match_array | credit[d];
      end
    end
  end

  // Register the return twice; the first stage reads its counter
  logic match_valid;
  logic [CREDIT_WIDTH-1:0] stored_count;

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
    stored_count <= pending(match_dest, match_array);
  end

  // Bypass the writes still pending
  logic [CREDIT_WIDTH-1:0] return_count;

  assign return_count = pending(return_dest, stored_count);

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
  end

  // Keep the candidate's count up to date while it waits for a context
  // The count is read as the candidate is loaded and follows every array write
  // after that, so the new copy never waits on the 256-way read.
  logic [CREDIT_WIDTH-1:0] read_stored;

  always_ff @(posedge clk) begin
    if (load) begin
      read_stored <= pending(load_dest, load_array);
    end
    else begin
      read_stored <= pending(read_dest, read_stored);
    end
  end

  assign read_count = pending(read_dest, read_stored);

  // Drain the returns and write-backs into the array
  logic [DESTINATIONS-1:0] written_select;
  logic [DESTINATIONS-1:0] buffer_select;

  assign written_select = written_valid ? decode(written_dest) : '0;
  assign buffer_select = buffer_valid ? decode(buffer_dest) : '0;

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

endmodule
