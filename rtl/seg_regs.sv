// Register file, counters and AXI4-Lite port

module seg_regs
  import seg_pkg::DESTINATIONS;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         core_rst,
  input  logic         axi_rst,
  input  logic         core_active,

  // AXI4-Lite slave port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Counter events
  input  logic         rx_packet,
  input  logic         rx_drop,
  input  logic         runt_beat,
  input  logic         zero_copy,
  input  logic         disabled_copy,
  input  logic         tx_cell,
  input  logic         crc_error,
  input  logic         credit_overflow,
  input  logic         bank_hazard,
  input  logic         cell_mismatch,
  input  logic         list_error,
  input  logic [8:0]   free_blocks,

  // Table access through the scheduler
  output logic         tbl_valid,
  output logic         tbl_write,
  output logic [1:0]   tbl_table,
  output logic [7:0]   tbl_index,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_taken,
  input  logic         cfg_rsp_valid,
  input  logic [127:0] cfg_rdata,

  // Configuration
  output logic         ingress_enable,
  output logic [5:0]   credit_limit,
  output logic [DESTINATIONS-1:0] dest_enable,
  output logic         en_wr_valid,
  output logic [2:0]   en_wr_word,
  output logic [31:0]  en_wr_data
);

  localparam int COUNTERS = 11;
  localparam logic [31:0] ID_VALUE = 32'h5345_4701;
  localparam logic [5:0] CREDIT_LIMIT_RESET = 6'd8;

  // Word addresses
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONTROL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_CREDIT_LIMIT = 14'h0003;
  localparam logic [13:0] WORD_DEST_ENABLE = 14'h0004;
  localparam logic [13:0] WORD_COUNTER = 14'h0010;
  localparam logic [13:0] WORD_TBL_CTRL = 14'h0020;
  localparam logic [13:0] WORD_TBL_INDEX = 14'h0021;
  localparam logic [13:0] WORD_TBL_DATA = 14'h0022;

  logic        req_toggle;
  logic        req_pending;
  logic        req_write;
  logic [13:0] req_word;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_toggle;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        core_reset_flag;

  seg_axi_engine u_engine (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .core_rst        (core_rst),
    .core_active     (core_active),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .req_toggle      (req_toggle),
    .req_pending     (req_pending),
    .req_write       (req_write),
    .req_word        (req_word),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .rsp_toggle      (rsp_toggle),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .core_reset_flag (core_reset_flag)
  );

  // Take a new request once
  // The seen copy follows the toggle on every edge. A change is acted on only while both
  // domains are out of reset and the engine holds the request, so an AXI reset that
  // returns the toggle to 0 and a toggle raised during a core reset are both absorbed.
  logic req_seen;
  logic act;

  assign act = req_toggle != req_seen && req_pending && !axi_rst && !core_rst;

  always_ff @(posedge clk) begin
    req_seen <= req_toggle;
  end

  // Register the acceptance before it loads the command
  // The engine sits beside the AXI pins and the command registers beside the read select,
  // and the clock gate of the command registers sees its clock about 200 ps before the
  // registers do, so its enable comes from a register. The engine holds the request until
  // it is answered and an AXI reset reaches its registers no sooner than the next axi_clk
  // edge, so the command taken one cycle later is the one accepted.
  logic act_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      act_q <= 1'b0;
    end
    else begin
      act_q <= act;
    end
  end

  logic        cmd_valid;
  logic        cmd_write;
  logic [13:0] cmd_word;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_wstrb;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_valid <= 1'b0;
    end
    else begin
      cmd_valid <= act_q;
    end
    if (act_q) begin
      cmd_write <= req_write;
      cmd_word <= req_word;
      cmd_wdata <= req_wdata;
      cmd_wstrb <= req_wstrb;
    end
  end

  // Merge written bytes into an old value
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobes);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobes[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  // Repeat the core reset next to the counters and configuration registers
  // A local copy keeps the wide reset net off the long route from the reset controller.
  // It acts one cycle later, which nothing sees, since the ports stay closed through initialization.
  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  // Register the event pulses and the free count next to the counters
  logic [COUNTERS-1:0] events;
  logic [8:0]          free_blocks_seen;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      events <= '0;
    end
    else begin
      events <= {list_error, cell_mismatch, bank_hazard, credit_overflow, crc_error, tx_cell,
                 disabled_copy, zero_copy, runt_beat, rx_drop, rx_packet};
    end
    free_blocks_seen <= free_blocks;
  end

  // Count events
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (local_rst) begin
        counter[i] <= 32'd0;
      end
      else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Decode the request from the AXI request register, which holds it steady, and keep the result with the command
  // The answer stage then only selects, which keeps the register read and write paths short.
  logic        table_busy;
  logic        is_dest_enable;
  logic        is_counter;
  logic        is_tbl_data;
  logic        is_table_window;
  logic        is_mapped;
  logic        refused;
  logic        write_ok;
  logic [2:0]  dest_word;
  logic [3:0]  counter_index;
  logic [1:0]  data_word;
  logic        decode_dest_enable;
  logic        decode_counter;
  logic        decode_tbl_data;
  logic        decode_table_window;
  logic        decode_read_only;
  logic        decode_mapped;

  assign decode_dest_enable = req_word >= WORD_DEST_ENABLE && req_word < WORD_DEST_ENABLE + 14'd8;
  assign decode_counter = req_word[13:4] == WORD_COUNTER[13:4] && req_word[3:0] < 4'(COUNTERS);
  assign decode_tbl_data = req_word >= WORD_TBL_DATA && req_word < WORD_TBL_DATA + 14'd4;
  assign decode_table_window = req_word == WORD_TBL_CTRL || req_word == WORD_TBL_INDEX || decode_tbl_data;
  assign decode_read_only = req_word == WORD_ID || req_word == WORD_STATUS || decode_counter;
  assign decode_mapped = decode_read_only || decode_table_window || decode_dest_enable
                         || req_word == WORD_CONTROL || req_word == WORD_CREDIT_LIMIT;

  always_ff @(posedge clk) begin
    if (act_q) begin
      is_dest_enable <= decode_dest_enable;
      is_counter <= decode_counter;
      is_tbl_data <= decode_tbl_data;
      is_table_window <= decode_table_window;
      is_mapped <= decode_mapped;
      dest_word <= req_word[2:0] - WORD_DEST_ENABLE[2:0];
      counter_index <= req_word[3:0];
      data_word <= req_word[1:0] - 2'd2;
    end
  end

  assign refused = !is_mapped || (cmd_write && is_table_window && table_busy);
  assign write_ok = cmd_valid && cmd_write && !refused;

  // Select the read data
  logic [31:0] read_data;
  logic [1:0]  tbl_table_reg;
  logic        tbl_write_reg;
  logic [7:0]  tbl_index_reg;
  logic [127:0] tbl_data;

  // Select the addressed DEST_ENABLE word and merge the written bytes into it
  logic [31:0] dest_read;
  logic [31:0] dest_merged;

  always_comb begin
    dest_read = 32'd0;
    for (int w = 0; w < 8; w++) begin
      if (dest_word == 3'(w)) begin
        dest_read = dest_enable[32*w +: 32];
      end
    end
  end

  assign dest_merged = merge_bytes(dest_read, cmd_wdata, cmd_wstrb);

  always_comb begin
    read_data = 32'd0;
    if (is_dest_enable) begin
      read_data = dest_read;
    end
    else if (is_counter) begin
      read_data = counter[counter_index];
    end
    else if (is_tbl_data) begin
      read_data = tbl_data[32*data_word +: 32];
    end
    else begin
      case (cmd_word)
        WORD_ID: read_data = ID_VALUE;
        WORD_CONTROL: read_data = {31'd0, ingress_enable};
        WORD_STATUS: read_data = {7'd0, free_blocks_seen, 13'd0, table_busy, core_active, core_reset_flag};
        WORD_CREDIT_LIMIT: read_data = {26'd0, credit_limit};
        WORD_TBL_CTRL: read_data = {table_busy, 22'd0, tbl_write_reg, 6'd0, tbl_table_reg};
        WORD_TBL_INDEX: read_data = {24'd0, tbl_index_reg};
        default: read_data = 32'd0;
      endcase
    end
  end

  // Hold the answer for one cycle in a register of its own
  // The read select sits beside the scheduler and the engine beside the AXI pins, so the route between them gets a cycle.
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      answer_valid <= 1'b0;
    end
    else begin
      answer_valid <= cmd_valid;
    end
    answer_error <= refused;
    answer_data <= (cmd_write || refused) ? 32'd0 : read_data;
  end

  // Answer the engine
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rsp_toggle <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= 32'd0;
    end
    else if (answer_valid) begin
      rsp_toggle <= !rsp_toggle;
      rsp_error <= answer_error;
      rsp_rdata <= answer_data;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (local_rst) begin
      ingress_enable <= 1'b1;
      credit_limit <= CREDIT_LIMIT_RESET;
      dest_enable <= '0;
      en_wr_valid <= 1'b0;
      en_wr_word <= 3'd0;
      en_wr_data <= 32'd0;
    end
    else begin
      en_wr_valid <= 1'b0;
      if (write_ok && cmd_word == WORD_CONTROL && cmd_wstrb[0]) begin
        ingress_enable <= cmd_wdata[0];
      end
      if (write_ok && cmd_word == WORD_CREDIT_LIMIT && cmd_wstrb[0]) begin
        credit_limit <= cmd_wdata[5:0];
      end
      // Write with constant word indices, which every reader of the RTL takes the same way
      if (write_ok && is_dest_enable) begin
        for (int w = 0; w < 8; w++) begin
          if (dest_word == 3'(w)) begin
            dest_enable[32*w +: 32] <= dest_merged;
          end
        end
        en_wr_valid <= 1'b1;
        en_wr_word <= dest_word;
        en_wr_data <= dest_merged;
      end
    end
  end

  // Run a table access
  logic tbl_start;

  assign tbl_start = write_ok && cmd_word == WORD_TBL_CTRL;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      table_busy <= 1'b0;
      tbl_valid <= 1'b0;
      tbl_table_reg <= 2'd0;
      tbl_write_reg <= 1'b0;
      tbl_index_reg <= 8'd0;
      tbl_data <= '0;
    end
    else begin
      if (tbl_start) begin
        table_busy <= 1'b1;
        tbl_valid <= 1'b1;
        if (cmd_wstrb[0]) begin
          tbl_table_reg <= cmd_wdata[1:0];
        end
        if (cmd_wstrb[1]) begin
          tbl_write_reg <= cmd_wdata[8];
        end
      end
      else if (tbl_valid && tbl_taken) begin
        tbl_valid <= 1'b0;
      end
      else if (table_busy && !tbl_valid && cfg_rsp_valid) begin
        table_busy <= 1'b0;
      end

      if (write_ok && cmd_word == WORD_TBL_INDEX && cmd_wstrb[0]) begin
        tbl_index_reg <= cmd_wdata[7:0];
      end

      for (int w = 0; w < 4; w++) begin
        if (write_ok && is_tbl_data && data_word == 2'(w)) begin
          tbl_data[32*w +: 32] <= merge_bytes(tbl_data[32*w +: 32], cmd_wdata, cmd_wstrb);
        end
      end
      if (table_busy && !tbl_valid && cfg_rsp_valid && !tbl_write_reg) begin
        tbl_data <= cfg_rdata;
      end
    end
  end

  assign tbl_write = tbl_write_reg;
  assign tbl_table = tbl_table_reg;
  assign tbl_index = tbl_index_reg;
  assign tbl_wdata = tbl_data;

endmodule
