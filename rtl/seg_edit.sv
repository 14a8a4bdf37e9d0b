// Header edit partition

module seg_edit
  import seg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         hq_valid,
  input  logic [7:0]   hq_dest,
  input  logic         hq_first,
  input  logic         hq_last,
  input  logic [6:0]   hq_bytes,
  input  logic         hq_skip,
  output logic         hdr_valid,
  output logic [63:0]  hdr_data,

  input  logic         cl_req_valid,
  input  logic [8:0]   cl_req_index,
  output logic         cl_rsp_valid,
  output logic [63:0]  cl_rsp_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_table,
  input  logic [7:0]   cfg_index,
  input  logic [127:0] cfg_wdata,
  output logic         cfg_rsp_valid,
  output logic [127:0] cfg_rdata,
  output logic         cfg_ready
);

  logic rst;

  logic         i1_hq_valid;
  logic [7:0]   i1_hq_dest;
  logic         i1_hq_first;
  logic         i1_hq_last;
  logic [6:0]   i1_hq_bytes;
  logic         i1_hq_skip;
  logic         i1_cl_valid;
  logic [8:0]   i1_cl_index;
  logic         i1_cfg_valid;
  logic         i1_cfg_write;
  logic [1:0]   i1_cfg_table;
  logic [7:0]   i1_cfg_index;
  logic [127:0] i1_cfg_wdata;

  logic         init_busy;
  logic [7:0]   init_index;

  logic         list_cfg;
  logic         list_a_enable;
  logic         list_a_write;
  logic         list_b_enable;
  logic         list_b_write;
  logic [7:0]   list_addr;
  logic [63:0]  list_wdata;
  logic [63:0]  list_a_rdata;
  logic [63:0]  list_b_rdata;

  logic         template_cfg;
  logic         template_enable;
  logic [7:0]   template_addr;
  logic [127:0] template_rdata;

  logic         sequence_cfg;
  logic         sequence_valid;
  logic [7:0]   sequence_dest;
  logic [31:0]  sequence_number;
  logic         rf_read_enable;
  logic [6:0]   rf_read_addr;
  logic [63:0]  rf_read_data;
  logic         rf_write_enable;
  logic [6:0]   rf_write_addr;
  logic [63:0]  rf_write_data;
  logic [63:0]  rf_write_mask;

  logic         i2_cl_valid;
  logic         i2_list_b;
  logic         i2_header;
  logic         i2_first;
  logic         i2_last;
  logic [6:0]   i2_bytes;
  logic         i2_cfg_read;
  logic [1:0]   i2_cfg_table;
  logic         i2_cfg_valid;

  logic         i3_cl_valid;
  logic [63:0]  i3_list;
  logic [127:0] i3_template;
  logic         i3_header;
  logic         i3_first;
  logic         i3_last;
  logic [6:0]   i3_bytes;
  logic         i3_cfg_read;
  logic [1:0]   i3_cfg_table;
  logic         i3_cfg_valid;

  logic         i4_cfg_valid;
  logic         i4_cfg_read;
  logic         i4_cfg_sequence;
  logic [127:0] i4_cfg_data;

  // Register the partition reset
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  assign scan_out = '0;

  // Register the requests at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      i1_hq_valid <= 1'b0;
      i1_cl_valid <= 1'b0;
      i1_cfg_valid <= 1'b0;
    end else begin
      i1_hq_valid <= hq_valid;
      i1_cl_valid <= cl_req_valid;
      i1_cfg_valid <= cfg_valid;
    end
    i1_hq_dest <= hq_dest;
    i1_hq_first <= hq_first;
    i1_hq_last <= hq_last;
    i1_hq_bytes <= hq_bytes;
    i1_hq_skip <= hq_skip;
    i1_cl_index <= cl_req_index;
    i1_cfg_write <= cfg_write;
    i1_cfg_table <= cfg_table;
    i1_cfg_index <= cfg_index;
    i1_cfg_wdata <= cfg_wdata;
  end

  // Step through every list entry and sequence word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready <= 1'b0;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  assign init_busy = ~cfg_ready;

  // Copy lists
  assign list_cfg = i1_cfg_valid & ~i1_cfg_table[1];
  assign list_a_enable = init_busy | (i1_cl_valid & ~i1_cl_index[8]) | (list_cfg & (i1_cfg_table == TABLE_LIST_A));
  assign list_b_enable = init_busy | (i1_cl_valid & i1_cl_index[8]) | (list_cfg & (i1_cfg_table == TABLE_LIST_B));
  assign list_a_write = init_busy | (list_cfg & i1_cfg_write & (i1_cfg_table == TABLE_LIST_A));
  assign list_b_write = init_busy | (list_cfg & i1_cfg_write & (i1_cfg_table == TABLE_LIST_B));
  assign list_addr = init_busy ? init_index : (i1_cl_valid ? i1_cl_index[7:0] : i1_cfg_index);
  assign list_wdata = init_busy ? DESC_EMPTY : i1_cfg_wdata[63:0];

  seg_sram_256x64 u_list_a (
    .clk    (clk),
    .enable (list_a_enable),
    .write  (list_a_write),
    .addr   (list_addr),
    .wdata  (list_wdata),
    .rdata  (list_a_rdata)
  );

  seg_sram_256x64 u_list_b (
    .clk    (clk),
    .enable (list_b_enable),
    .write  (list_b_write),
    .addr   (list_addr),
    .wdata  (list_wdata),
    .rdata  (list_b_rdata)
  );

  // Templates
  // A template write takes the slot of an issue, so cells issued before it read the old
  // entry and cells issued after it read the new one.
  assign template_cfg = i1_cfg_valid & (i1_cfg_table == TABLE_TEMPLATE);
  assign template_enable = (i1_hq_valid & ~i1_hq_skip) | template_cfg;
  assign template_addr = i1_hq_valid ? i1_hq_dest : i1_cfg_index;

  seg_sram_256x128 u_template (
    .clk    (clk),
    .enable (template_enable),
    .write  (template_cfg & i1_cfg_write),
    .addr   (template_addr),
    .wdata  (i1_cfg_wdata),
    .rdata  (template_rdata)
  );

  // Sequence numbers
  assign sequence_cfg = i1_cfg_valid & (i1_cfg_table == TABLE_SEQUENCE);
  assign sequence_valid = i1_hq_valid | sequence_cfg;
  assign sequence_dest = i1_hq_valid ? i1_hq_dest : i1_cfg_index;

  seg_edit_sequence u_sequence_pipe (
    .clk               (clk),
    .rst               (rst),
    .request_valid     (sequence_valid),
    .request_dest      (sequence_dest),
    .request_increment (i1_hq_valid),
    .request_write     (sequence_cfg & i1_cfg_write),
    .request_wdata     (i1_cfg_wdata[31:0]),
    .clear_valid       (init_busy & ~init_index[7]),
    .clear_word        (init_index[6:0]),
    .rf_read_enable    (rf_read_enable),
    .rf_read_addr      (rf_read_addr),
    .rf_read_data      (rf_read_data),
    .rf_write_enable   (rf_write_enable),
    .rf_write_addr     (rf_write_addr),
    .rf_write_data     (rf_write_data),
    .rf_write_mask     (rf_write_mask),
    .number            (sequence_number)
  );

  seg_rf_128x64 u_sequence (
    .clk          (clk),
    .read_enable  (rf_read_enable),
    .read_addr    (rf_read_addr),
    .read_data    (rf_read_data),
    .write_enable (rf_write_enable),
    .write_addr   (rf_write_addr),
    .write_data   (rf_write_data),
    .write_mask   (rf_write_mask)
  );

  // Follow the reads to I2
  always_ff @(posedge clk) begin
    if (rst) begin
      i2_cl_valid <= 1'b0;
      i2_header <= 1'b0;
      i2_cfg_valid <= 1'b0;
    end else begin
      i2_cl_valid <= i1_cl_valid;
      i2_header <= i1_hq_valid & ~i1_hq_skip;
      i2_cfg_valid <= i1_cfg_valid;
    end
    i2_list_b <= i1_cl_valid ? i1_cl_index[8] : (i1_cfg_table == TABLE_LIST_B);
    i2_first <= i1_hq_first;
    i2_last <= i1_hq_last;
    i2_bytes <= i1_hq_bytes;
    i2_cfg_read <= ~i1_cfg_write;
    i2_cfg_table <= i1_cfg_table;
  end

  // Register the read data in I3
  always_ff @(posedge clk) begin
    if (rst) begin
      i3_cl_valid <= 1'b0;
      i3_header <= 1'b0;
      i3_cfg_valid <= 1'b0;
    end else begin
      i3_cl_valid <= i2_cl_valid;
      i3_header <= i2_header;
      i3_cfg_valid <= i2_cfg_valid;
    end
    i3_list <= i2_list_b ? list_b_rdata : list_a_rdata;
    i3_template <= template_rdata;
    i3_first <= i2_first;
    i3_last <= i2_last;
    i3_bytes <= i2_bytes;
    i3_cfg_read <= i2_cfg_read;
    i3_cfg_table <= i2_cfg_table;
  end

  // Answer the lookup
  always_ff @(posedge clk) begin
    if (rst || !i3_cl_valid) begin
      cl_rsp_valid <= 1'b0;
      cl_rsp_data <= '0;
    end else begin
      cl_rsp_valid <= 1'b1;
      cl_rsp_data <= i3_list;
    end
  end

  // Build the header
  seg_edit_header u_header (
    .clk            (clk),
    .rst            (rst),
    .field_valid    (i3_header),
    .field_template (i3_first ? i3_template[47:24] : i3_template[111:88]),
    .field_last     (i3_last),
    .field_bytes    (i3_bytes),
    .number         (sequence_number[15:0]),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data)
  );

  // Collect the table read data in I4
  always_ff @(posedge clk) begin
    if (rst) begin
      i4_cfg_valid <= 1'b0;
    end else begin
      i4_cfg_valid <= i3_cfg_valid;
    end
    i4_cfg_read <= i3_cfg_read;
    i4_cfg_sequence <= i3_cfg_table == TABLE_SEQUENCE;
    i4_cfg_data <= i3_cfg_table[1] ? i3_template : {64'd0, i3_list};
  end

  // Answer the table access, zero for a write
  always_ff @(posedge clk) begin
    if (rst || !i4_cfg_valid) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rsp_valid <= 1'b1;
      if (!i4_cfg_read) begin
        cfg_rdata <= '0;
      end else if (i4_cfg_sequence) begin
        cfg_rdata <= {96'd0, sequence_number};
      end else begin
        cfg_rdata <= i4_cfg_data;
      end
    end
  end

  // The scheduler keeps table accesses off busy ports
  list_access_free: assert property (@(posedge clk) disable iff (rst)
    !(list_cfg && i1_cl_valid));
  table_access_free: assert property (@(posedge clk) disable iff (rst)
    !(i1_cfg_valid && i1_cfg_table[1] && i1_hq_valid));
  idle_during_init: assert property (@(posedge clk) disable iff (rst)
    !(init_busy && (i1_hq_valid || i1_cl_valid || i1_cfg_valid)));

endmodule
