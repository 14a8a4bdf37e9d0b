// Cell buffer bank

module seg_bank
  import seg_pkg::*;
#(
  parameter int WRITE_BUFFER_DEPTH = seg_pkg::WRITE_BUFFER_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic [31:0]  wr_crc,
  input  logic [6:0]   wr_bytes,
  input  logic         wr_last,
  output logic         wr_done,

  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output logic [31:0]  rsp_crc,
  output logic [6:0]   rsp_bytes,
  output logic         rsp_last,
  output logic         rsp_error,
  output logic         rd_hazard
);

  // CRC-32 taps
  // Each CRC bit is taken as the parity of a fixed set of payload bits, inverted where the CRC
  // of an all-zero cell is one, so synthesis builds balanced XOR trees instead of the serial
  // chain. Payload bit i enters 511 - i steps before the end, so its column is the polynomial
  // advanced that many steps with zero data.
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [511:0] crc32_mask(input int j);
    logic [511:0] mask;
    logic [31:0] column;
    column = CRC32_POLYNOMIAL;
    for (int i = 511; i >= 0; i--) begin
      mask[i] = column[j];
      column = column[0] ? ((column >> 1) ^ CRC32_POLYNOMIAL) : (column >> 1);
    end
    return mask;
  endfunction

  localparam logic [31:0] CRC_OF_ZERO = crc32_cell('0);

  // Pointers cover depths of up to four entries
  localparam int DEPTH = WRITE_BUFFER_DEPTH;
  localparam int INDEX_WIDTH = (DEPTH > 2) ? 2 : 1;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH-1:0] FIRST_INDEX = '0;

  logic rst;

  logic         read_valid;
  logic [7:0]   read_addr;
  logic         sram_read;
  logic         data_valid;
  logic [511:0] data_payload;
  logic [39:0]  data_info;
  logic [31:0]  data_crc;
  logic         crc_mismatch;
  logic         check_valid;
  logic [511:0] check_payload;
  logic [39:0]  check_info;
  logic         check_error;

  logic         write_valid;
  logic [7:0]   write_addr;
  logic [511:0] write_payload;
  logic [39:0]  write_info;
  logic         write_hold;
  logic         write_to_sram;

  logic [DEPTH-1:0] buffer_used;
  logic [7:0]       buffer_addr [DEPTH];
  logic [511:0]     buffer_payload [DEPTH];
  logic [39:0]      buffer_info [DEPTH];
  logic [INDEX_WIDTH-1:0] buffer_head;
  logic [INDEX_WIDTH-1:0] buffer_tail;
  logic             buffer_empty;
  logic             buffer_full;
  logic             buffer_push;
  logic             buffer_pop;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [511:0] sram_payload;
  logic [39:0]  sram_info;
  logic [511:0] payload_rdata;
  logic [63:0]  info_rdata;

  logic         address_hit;

  // Register the partition reset
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  assign scan_out = '0;

  // Register the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
    read_addr <= rd_addr;
  end

  // Register the write request
  // The register holds its cell while the buffer is full and a read takes the SRAMs.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (!write_hold) begin
      write_valid <= wr_valid;
    end
    if (!write_hold) begin
      write_addr <= wr_addr;
      write_payload <= wr_data;
      write_info <= {wr_last, wr_bytes, wr_crc};
    end
  end

  // Arbitrate the SRAMs
  assign buffer_empty = ~|buffer_used;
  assign buffer_full = &buffer_used;
  assign sram_write = ~read_valid & (write_valid | ~buffer_empty);
  assign buffer_pop = sram_write & ~buffer_empty;
  assign write_to_sram = sram_write & buffer_empty;
  assign write_hold = write_valid & buffer_full & read_valid;
  assign buffer_push = write_valid & ~write_to_sram & ~write_hold;

  // Update the write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used <= '0;
      buffer_head <= FIRST_INDEX;
      buffer_tail <= FIRST_INDEX;
    end else begin
      if (buffer_pop) begin
        buffer_used[buffer_head] <= 1'b0;
        buffer_head <= (buffer_head == LAST_INDEX) ? FIRST_INDEX : buffer_head + 1'b1;
      end
      if (buffer_push) begin
        buffer_used[buffer_tail] <= 1'b1;
        buffer_tail <= (buffer_tail == LAST_INDEX) ? FIRST_INDEX : buffer_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_addr[buffer_tail] <= write_addr;
      buffer_payload[buffer_tail] <= write_payload;
      buffer_info[buffer_tail] <= write_info;
    end
  end

  // Select the SRAM access
  assign sram_enable = read_valid | sram_write;
  assign sram_addr = read_valid ? read_addr : (buffer_empty ? write_addr : buffer_addr[buffer_head]);
  assign sram_payload = buffer_empty ? write_payload : buffer_payload[buffer_head];
  assign sram_info = buffer_empty ? write_info : buffer_info[buffer_head];

  // Payload and cell information arrays
  seg_sram_256x128 u_payload0 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_payload[127:0]),
    .rdata  (payload_rdata[127:0])
  );

  seg_sram_256x128 u_payload1 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_payload[255:128]),
    .rdata  (payload_rdata[255:128])
  );

  seg_sram_256x128 u_payload2 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_payload[383:256]),
    .rdata  (payload_rdata[383:256])
  );

  seg_sram_256x128 u_payload3 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_payload[511:384]),
    .rdata  (payload_rdata[511:384])
  );

  seg_sram_256x64 u_info (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({24'b0, sram_info}),
    .rdata  (info_rdata)
  );

  // Count a cell as done on the edge that writes it
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_done <= 1'b0;
    end else begin
      wr_done <= sram_write;
    end
  end

  // Flag a read of a cell still waiting to be written
  always_comb begin
    address_hit = write_valid & (write_addr == read_addr);
    for (int k = 0; k < DEPTH; k++) begin
      address_hit = address_hit | (buffer_used[k] & (buffer_addr[k] == read_addr));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_hazard <= 1'b0;
    end else begin
      rd_hazard <= read_valid & address_hit;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_read <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sram_read <= read_valid;
      data_valid <= sram_read;
    end
    data_payload <= payload_rdata;
    data_info <= info_rdata[39:0];
  end

  // Check the stored CRC
  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [511:0] MASK = crc32_mask(j);
    assign data_crc[j] = CRC_OF_ZERO[j] ^ (^(data_payload & MASK));
  end

  assign crc_mismatch = data_crc != data_info[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= data_valid;
    end
    check_payload <= data_payload;
    check_info <= data_info;
    check_error <= crc_mismatch;
  end

  // Drive the response, zero between cells
  always_ff @(posedge clk) begin
    if (rst || !check_valid) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_crc <= '0;
      rsp_bytes <= '0;
      rsp_last <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= 1'b1;
      rsp_data <= check_payload;
      rsp_crc <= check_info[31:0];
      rsp_bytes <= check_info[38:32];
      rsp_last <= check_info[39];
      rsp_error <= check_error;
    end
  end

  // Write credits keep the input register and the buffer from overflowing
  assert property (@(posedge clk) disable iff (rst) !(wr_valid && write_valid && buffer_full));

endmodule
