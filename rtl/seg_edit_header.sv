// Cell header build

module seg_edit_header
  import seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Header fields in I3
  input  logic        field_valid,
  input  logic [23:0] field_template,
  input  logic        field_last,
  input  logic [6:0]  field_bytes,

  // Sequence number in I4
  input  logic [15:0] number,

  output logic        hdr_valid,
  output logic [63:0] hdr_data
);

  // CRC-16 taps
  // Each CRC bit is the parity of a fixed set of header bits, inverted where the CRC of an
  // all-zero header is one, so synthesis builds balanced XOR trees of at most 48 inputs.
  function automatic logic [767:0] crc16_taps();
    logic [767:0] taps;
    logic [15:0] column;
    taps = '0;
    for (int i = 0; i < 48; i++) begin
      column = crc16_header(48'd1 << i) ^ crc16_header('0);
      for (int k = 0; k < 16; k++) begin
        taps[48 * k + i] = column[k];
      end
    end
    return taps;
  endfunction

  localparam logic [767:0] CRC_TAPS = crc16_taps();
  localparam logic [15:0] CRC_OF_ZERO = crc16_header('0);

  logic        i4_valid;
  logic [23:0] i4_template;
  logic        i4_last;
  logic [6:0]  i4_bytes;
  logic [47:0] h48;
  logic [15:0] crc;

  // Register the fields beside the new number
  always_ff @(posedge clk) begin
    if (rst) begin
      i4_valid <= 1'b0;
    end else begin
      i4_valid <= field_valid;
    end
    i4_template <= field_template;
    i4_last <= field_last;
    i4_bytes <= field_bytes;
  end

  // Compute the header CRC
  assign h48 = {i4_template, i4_last, i4_bytes, number};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc[k] = CRC_OF_ZERO[k] ^ (^(h48 & CRC_TAPS[48 * k +: 48]));
    end
  end

  // Drive the header, zero between cells
  always_ff @(posedge clk) begin
    if (rst || !i4_valid) begin
      hdr_valid <= 1'b0;
      hdr_data <= '0;
    end else begin
      hdr_valid <= 1'b1;
      hdr_data <= {crc, h48};
    end
  end

endmodule
