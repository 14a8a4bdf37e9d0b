// Sequence-number update pipeline

module seg_edit_sequence (
  input  logic        clk,
  input  logic        rst,

  // Request in the input register (I1)
  input  logic        request_valid,
  input  logic [7:0]  request_dest,
  input  logic        request_increment,
  input  logic        request_write,
  input  logic [31:0] request_wdata,

  // Initialization
  input  logic        clear_valid,
  input  logic [6:0]  clear_word,

  // Register file
  output logic        rf_read_enable,
  output logic [6:0]  rf_read_addr,
  input  logic [63:0] rf_read_data,
  output logic        rf_write_enable,
  output logic [6:0]  rf_write_addr,
  output logic [63:0] rf_write_data,
  output logic [63:0] rf_write_mask,

  // Number before the request (I4)
  output logic [31:0] number
);

  logic        s2_valid;
  logic [7:0]  s2_dest;
  logic        s2_increment;
  logic        s2_write;
  logic [31:0] s2_wdata;

  logic        s3_valid;
  logic [7:0]  s3_dest;
  logic        s3_increment;
  logic        s3_write;
  logic [31:0] s3_wdata;
  logic [31:0] s3_stored;

  logic        near_valid;
  logic [7:0]  near_dest;
  logic [31:0] near_number;
  logic        far_valid;
  logic [7:0]  far_dest;
  logic [31:0] far_number;

  logic        near_hit;
  logic        far_hit;
  logic [31:0] current;
  logic [31:0] result;
  logic        update;

  // Read the word of the request in I1
  assign rf_read_enable = request_valid;
  assign rf_read_addr = request_dest[7:1];

  // Carry the request to I2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= request_valid;
    end
    s2_dest <= request_dest;
    s2_increment <= request_increment;
    s2_write <= request_write;
    s2_wdata <= request_wdata;
  end

  // Keep the half of the destination
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_dest <= s2_dest;
    s3_increment <= s2_increment;
    s3_write <= s2_write;
    s3_wdata <= s2_wdata;
    s3_stored <= s2_dest[0] ? rf_read_data[63:32] : rf_read_data[31:0];
  end

  // Bypass the two updates ahead
  // The word read for a request misses the write of the request one ahead, which lands an edge
  // later, and of the request two ahead, which lands on the read's own edge and returns the old word.
  assign near_hit = near_valid & (near_dest == s3_dest);
  assign far_hit = far_valid & (far_dest == s3_dest);

  always_comb begin
    if (near_hit) begin
      current = near_number;
    end else if (far_hit) begin
      current = far_number;
    end else begin
      current = s3_stored;
    end
  end

  // Compute the new number
  assign result = s3_write ? s3_wdata : current + 32'd1;
  assign update = s3_valid & (s3_increment | s3_write);

  // Write one half of the word, or clear whole words during initialization
  always_comb begin
    if (clear_valid) begin
      rf_write_enable = 1'b1;
      rf_write_addr = clear_word;
      rf_write_data = '0;
      rf_write_mask = '1;
    end else begin
      rf_write_enable = update;
      rf_write_addr = s3_dest[7:1];
      rf_write_data = {result, result};
      rf_write_mask = s3_dest[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // Hold the two latest updates for the bypass
  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
      far_valid <= 1'b0;
    end else begin
      near_valid <= update;
      far_valid <= near_valid;
    end
    near_dest <= s3_dest;
    near_number <= result;
    far_dest <= near_dest;
    far_number <= near_number;
    number <= current;
  end

endmodule
