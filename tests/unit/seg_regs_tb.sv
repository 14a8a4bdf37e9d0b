// Register unit testbench

module seg_regs_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst = 1'b1;
  logic axi_rst = 1'b1;
  logic core_active = 1'b0;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         rx_packet = 1'b0;
  logic         rx_drop = 1'b0;
  logic         runt_beat = 1'b0;
  logic         zero_copy = 1'b0;
  logic         disabled_copy = 1'b0;
  logic         tx_cell = 1'b0;
  logic         crc_error = 1'b0;
  logic         credit_overflow = 1'b0;
  logic         bank_hazard = 1'b0;
  logic         cell_mismatch = 1'b0;
  logic         list_error = 1'b0;
  logic [8:0]   free_blocks = 9'd256;

  logic         tbl_valid;
  logic         tbl_write;
  logic [1:0]   tbl_table;
  logic [7:0]   tbl_index;
  logic [127:0] tbl_wdata;
  logic         tbl_taken = 1'b0;
  logic         cfg_rsp_valid = 1'b0;
  logic [127:0] cfg_rdata = '0;

  logic         ingress_enable;
  logic [5:0]   credit_limit;
  logic [255:0] dest_enable;
  logic         en_wr_valid;
  logic [2:0]   en_wr_word;
  logic [31:0]  en_wr_data;

  seg_regs dut (.*);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Rising edges of axi_clk on every other rising edge of clk
  // Both clocks are driven from one process, so that aligned edges fall in the same time
  // step before any register updates, as they do on a balanced clock tree.
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  int errors = 0;
  int clk_cycle = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Resets driven as registers, on their own clocks
  bit core_reset_request = 0;
  int core_init_cycles = 20;
  int core_init_left = 0;

  always @(posedge clk) begin
    if (core_reset_request) begin
      core_rst <= 1'b1;
      core_active <= 1'b0;
      core_init_left <= core_init_cycles;
    end
    else if (core_rst) begin
      core_rst <= 1'b0;
    end
    else if (!core_active) begin
      if (core_init_left == 0) begin
        core_active <= 1'b1;
      end
      else begin
        core_init_left <= core_init_left - 1;
      end
    end
  end

  bit axi_reset_request = 0;

  always @(posedge axi_clk) begin
    axi_rst <= axi_reset_request;
  end

  // Readies stay low in reset and initialization
  always @(negedge clk) begin
    if ((axi_rst || !core_active) && (axi_awready || axi_wready || axi_arready)) begin
      fail("a ready is high during a reset or initialization");
    end
  end

  // Fake scheduler and edit
  logic [127:0] table_memory [4][256];
  int take_delay = 1;
  int take_wait = 0;
  bit hold_tables = 0;
  int tbl_accesses = 0;
  int tbl_rising = 0;
  bit tbl_valid_last = 0;
  int response_due [$];
  logic [127:0] response_data [$];

  always @(posedge clk) begin
    tbl_valid_last <= tbl_valid;
    if (tbl_valid && !tbl_valid_last) begin
      tbl_rising++;
    end
  end

  always @(negedge clk) begin
    tbl_taken = 1'b0;
    cfg_rsp_valid = 1'b0;
    cfg_rdata = '0;
    if (core_rst) begin
      response_due.delete();
      response_data.delete();
      take_wait = 0;
    end
    else begin
      if (response_due.size() > 0 && response_due[0] == clk_cycle) begin
        cfg_rsp_valid = 1'b1;
        cfg_rdata = response_data[0];
        void'(response_due.pop_front());
        void'(response_data.pop_front());
      end
      if (tbl_valid && !hold_tables) begin
        if (take_wait >= take_delay) begin
          tbl_taken = 1'b1;
          take_wait = 0;
          tbl_accesses++;
          // The access is placed at the coming edge; its answer comes five cycles later
          response_due.push_back(clk_cycle + 5);
          if (tbl_write) begin
            table_memory[tbl_table][tbl_index] = tbl_wdata;
            response_data.push_back('0);
          end
          else begin
            response_data.push_back(table_memory[tbl_table][tbl_index]);
          end
        end
        else begin
          take_wait++;
        end
      end
    end
  end

  // Count DEST_ENABLE write notices
  int en_writes = 0;
  logic [31:0] en_last_data;
  logic [2:0] en_last_word;

  always @(posedge clk) begin
    if (en_wr_valid) begin
      en_writes++;
      en_last_data = en_wr_data;
      en_last_word = en_wr_word;
      if (dest_enable[32*en_wr_word +: 32] != en_wr_data) begin
        fail("en_wr_data differs from the DEST_ENABLE word");
      end
    end
  end

  // AXI master, driving after an axi_clk edge and sampling just before the next one
  task automatic axi_step();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int waited = 0;
    bit fired = 0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobes;
    while (!fired && waited < 2000) begin
      #18;
      fired = axi_awready && axi_wready;
      if (axi_awready != axi_wready) begin
        fail("awready and wready differ");
      end
      axi_step();
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!fired) begin
      fail($sformatf("write to %h never accepted", address));
      response = 2'b11;
      return;
    end
    axi_bready = 1'b1;
    fired = 0;
    waited = 0;
    while (!fired && waited < 2000) begin
      #18;
      fired = axi_bvalid;
      response = axi_bresp;
      axi_step();
      waited++;
    end
    axi_bready = 1'b0;
    if (!fired) begin
      fail($sformatf("write to %h never answered", address));
      response = 2'b11;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    bit fired = 0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!fired && waited < 2000) begin
      #18;
      fired = axi_arready;
      axi_step();
      waited++;
    end
    axi_arvalid = 1'b0;
    if (!fired) begin
      fail($sformatf("read of %h never accepted", address));
      response = 2'b11;
      data = 'x;
      return;
    end
    axi_rready = 1'b1;
    fired = 0;
    waited = 0;
    while (!fired && waited < 2000) begin
      #18;
      fired = axi_rvalid;
      data = axi_rdata;
      response = axi_rresp;
      axi_step();
      waited++;
    end
    axi_rready = 1'b0;
    if (!fired) begin
      fail($sformatf("read of %h never answered", address));
      response = 2'b11;
    end
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response != expected) begin
      fail($sformatf("write %h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected || data !== expected_data) begin
      fail($sformatf("read %h: %h resp %b, expected %h resp %b", address, data, response, expected_data, expected));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read %h answered %b", address, response));
    end
  endtask

  // Reset helpers
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    core_reset_request = 1;
    repeat (cycles) @(negedge clk);
    core_reset_request = 0;
  endtask

  task automatic wait_core_active();
    int waited = 0;
    while (!core_active && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (!core_active) begin
      fail("core never became active");
    end
  endtask

  task automatic pulse_axi_reset(input int cycles);
    @(negedge axi_clk);
    axi_reset_request = 1;
    repeat (cycles) @(negedge axi_clk);
    axi_reset_request = 0;
    @(posedge axi_clk);
    @(posedge axi_clk);
  endtask

  // Fire one pulse on a counter event
  task automatic pulse_event(input int index);
    @(negedge clk);
    case (index)
      0: rx_packet = 1'b1;
      1: rx_drop = 1'b1;
      2: runt_beat = 1'b1;
      3: zero_copy = 1'b1;
      4: disabled_copy = 1'b1;
      5: tx_cell = 1'b1;
      6: crc_error = 1'b1;
      7: credit_overflow = 1'b1;
      8: bank_hazard = 1'b1;
      9: cell_mismatch = 1'b1;
      default: list_error = 1'b1;
    endcase
    @(negedge clk);
    {list_error, cell_mismatch, bank_hazard, credit_overflow, crc_error, tx_cell,
     disabled_copy, zero_copy, runt_beat, rx_drop, rx_packet} = '0;
  endtask

  task automatic wait_table_idle();
    logic [31:0] data;
    int polls = 0;
    read_value(16'h0080, data);
    while (data[31] && polls < 100) begin
      read_value(16'h0080, data);
      polls++;
    end
    if (data[31]) begin
      fail("TBL_CTRL.BUSY never clears");
    end
  endtask

  task automatic check_reset_values(input string label, input bit core_reset_bit);
    $display("seg_regs_tb: reset values (%s)", label);
    read_expect(16'h0000, 32'h5345_4701, OKAY);
    read_expect(16'h0004, 32'h1, OKAY);
    read_expect(16'h0008, {7'd0, free_blocks, 13'd0, 1'b0, 1'b1, core_reset_bit}, OKAY);
    read_expect(16'h000C, 32'd8, OKAY);
    for (int w = 0; w < 8; w++) begin
      read_expect(16'h0010 + 16'(4 * w), 32'd0, OKAY);
    end
    for (int c = 0; c < 11; c++) begin
      read_expect(16'h0040 + 16'(4 * c), 32'd0, OKAY);
    end
    read_expect(16'h0080, 32'd0, OKAY);
    read_expect(16'h0084, 32'd0, OKAY);
    for (int w = 0; w < 4; w++) begin
      read_expect(16'h0088 + 16'(4 * w), 32'd0, OKAY);
    end
    if (!ingress_enable || credit_limit != 6'd8 || dest_enable != '0 || tbl_valid) begin
      fail("configuration outputs not at their reset values");
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [127:0] entry;
    int writes_before;
    int rising_before;
    bit accepted;

    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 256; i++) begin
        table_memory[t][i] = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    // Both resets from power-up
    $display("seg_regs_tb: power-up reset");
    repeat (4) @(posedge axi_clk);
    axi_reset_request = 0;
    pulse_core_reset(3);
    wait_core_active();
    axi_step();

    check_reset_values("power-up", 1'b1);

    // STATUS.CORE_RESET is cleared only by writing 1 to bit 0
    $display("seg_regs_tb: STATUS write-one-to-clear");
    write_expect(16'h0008, 32'h0000_0000, 4'hF, OKAY);
    read_expect(16'h0008, {7'd0, free_blocks, 13'd0, 3'b011}, OKAY);
    write_expect(16'h0008, 32'h0000_0001, 4'hE, OKAY);
    read_expect(16'h0008, {7'd0, free_blocks, 13'd0, 3'b011}, OKAY);
    write_expect(16'h0008, 32'hFFFF_FFFF, 4'h1, OKAY);
    read_expect(16'h0008, {7'd0, free_blocks, 13'd0, 3'b010}, OKAY);
    free_blocks = 9'd137;
    read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b010}, OKAY);

    // Read-write registers and their outputs
    $display("seg_regs_tb: read-write registers");
    write_expect(16'h0004, 32'hFFFF_FFFE, 4'hF, OKAY);
    read_expect(16'h0004, 32'h0, OKAY);
    if (ingress_enable) begin
      fail("ingress_enable still high");
    end
    write_expect(16'h0004, 32'h1, 4'hF, OKAY);
    if (!ingress_enable) begin
      fail("ingress_enable still low");
    end
    write_expect(16'h000C, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(16'h000C, 32'd63, OKAY);
    write_expect(16'h000C, 32'd0, 4'hF, OKAY);
    read_expect(16'h000C, 32'd0, OKAY);
    if (credit_limit != 6'd0) begin
      fail("credit_limit output wrong");
    end
    write_expect(16'h000C, 32'd23, 4'hE, OKAY);
    read_expect(16'h000C, 32'd0, OKAY);
    write_expect(16'h000C, 32'd8, 4'h1, OKAY);

    $display("seg_regs_tb: DEST_ENABLE words and write notices");
    writes_before = en_writes;
    for (int w = 0; w < 8; w++) begin
      value = {$urandom};
      write_expect(16'h0010 + 16'(4 * w), value, 4'hF, OKAY);
      read_expect(16'h0010 + 16'(4 * w), value, OKAY);
      if (dest_enable[32*w +: 32] != value || en_last_word != 3'(w) || en_last_data != value) begin
        fail($sformatf("dest_enable word %0d or its write notice wrong", w));
      end
    end
    if (en_writes != writes_before + 8) begin
      fail($sformatf("%0d write notices for 8 DEST_ENABLE writes", en_writes - writes_before));
    end

    // Byte strobes
    $display("seg_regs_tb: byte strobes");
    write_expect(16'h0014, 32'h0000_0000, 4'hF, OKAY);
    write_expect(16'h0014, 32'hAABB_CCDD, 4'b0101, OKAY);
    read_expect(16'h0014, 32'h00BB_00DD, OKAY);
    write_expect(16'h0014, 32'h1122_3344, 4'b1000, OKAY);
    read_expect(16'h0014, 32'h11BB_00DD, OKAY);
    write_expect(16'h0014, 32'hFFFF_FFFF, 4'b0000, OKAY);
    read_expect(16'h0014, 32'h11BB_00DD, OKAY);
    write_expect(16'h0088, 32'hDEAD_BEEF, 4'b0011, OKAY);
    read_expect(16'h0088, 32'h0000_BEEF, OKAY);
    write_expect(16'h0084, 32'h0000_1234, 4'b0010, OKAY);
    read_expect(16'h0084, 32'h0, OKAY);
    write_expect(16'h0084, 32'h0000_1234, 4'b0001, OKAY);
    read_expect(16'h0084, 32'h34, OKAY);

    // Read-only registers ignore writes
    $display("seg_regs_tb: read-only writes");
    write_expect(16'h0000, 32'h0, 4'hF, OKAY);
    read_expect(16'h0000, 32'h5345_4701, OKAY);
    write_expect(16'h0040, 32'h1234, 4'hF, OKAY);
    read_expect(16'h0040, 32'h0, OKAY);
    write_expect(16'h0008, 32'hFFFF_FFFE, 4'hF, OKAY);
    read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b010}, OKAY);

    // Unmapped addresses
    $display("seg_regs_tb: unmapped addresses");
    read_expect(16'h0030, 32'h0, SLVERR);
    read_expect(16'h003C, 32'h0, SLVERR);
    read_expect(16'h006C, 32'h0, SLVERR);
    read_expect(16'h007C, 32'h0, SLVERR);
    read_expect(16'h0098, 32'h0, SLVERR);
    read_expect(16'h0100, 32'h0, SLVERR);
    read_expect(16'h1040, 32'h0, SLVERR);
    read_expect(16'hFFFC, 32'h0, SLVERR);
    writes_before = en_writes;
    write_expect(16'h006C, 32'h1, 4'hF, SLVERR);
    write_expect(16'h1010, 32'h1, 4'hF, SLVERR);
    if (en_writes != writes_before || dest_enable[255:224] != value) begin
      fail("an unmapped write changed DEST_ENABLE");
    end

    // Counters
    $display("seg_regs_tb: counters");
    for (int c = 0; c < 11; c++) begin
      repeat (c + 1) pulse_event(c);
    end
    for (int c = 0; c < 11; c++) begin
      read_expect(16'h0040 + 16'(4 * c), 32'(c + 1), OKAY);
    end
    @(negedge clk);
    dut.counter[5] = 32'hFFFF_FFFE;
    repeat (3) pulse_event(5);
    read_expect(16'h0054, 32'h1, OKAY);
    $display("seg_regs_tb: TX_CELLS wrapped");

    // Table access with a fake scheduler and edit
    $display("seg_regs_tb: table writes and reads");
    for (int n = 0; n < 12; n++) begin
      logic [1:0] table_number;
      logic [7:0] index;
      table_number = 2'(n % 4);
      index = 8'($urandom);
      entry = {$urandom, $urandom, $urandom, $urandom};
      take_delay = n % 4;
      rising_before = tbl_accesses;
      write_expect(16'h0084, {24'd0, index}, 4'hF, OKAY);
      for (int w = 0; w < 4; w++) begin
        write_expect(16'h0088 + 16'(4 * w), entry[32*w +: 32], 4'hF, OKAY);
      end
      write_expect(16'h0080, {23'd0, 1'b1, 6'd0, table_number}, 4'hF, OKAY);
      wait_table_idle();
      if (table_memory[table_number][index] != entry) begin
        fail($sformatf("table %0d entry %0d not written", table_number, index));
      end
      for (int w = 0; w < 4; w++) begin
        write_expect(16'h0088 + 16'(4 * w), 32'h0, 4'hF, OKAY);
      end
      write_expect(16'h0080, {23'd0, 1'b0, 6'd0, table_number}, 4'hF, OKAY);
      wait_table_idle();
      for (int w = 0; w < 4; w++) begin
        read_expect(16'h0088 + 16'(4 * w), entry[32*w +: 32], OKAY);
      end
      read_expect(16'h0080, {23'd0, 1'b0, 6'd0, table_number}, OKAY);
      if (tbl_accesses != rising_before + 2) begin
        fail("table access count wrong");
      end
    end

    // Writes to the table window while BUSY
    $display("seg_regs_tb: table window while BUSY");
    hold_tables = 1;
    write_expect(16'h0084, 32'h0000_0011, 4'hF, OKAY);
    write_expect(16'h0080, 32'h0000_0102, 4'hF, OKAY);
    read_expect(16'h0080, 32'h8000_0102, OKAY);
    read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b110}, OKAY);
    write_expect(16'h0080, 32'h0000_0003, 4'hF, SLVERR);
    write_expect(16'h0084, 32'h0000_0022, 4'hF, SLVERR);
    write_expect(16'h0088, 32'h0000_0033, 4'hF, SLVERR);
    write_expect(16'h0094, 32'h0000_0033, 4'hF, SLVERR);
    read_expect(16'h0084, 32'h11, OKAY);
    read_expect(16'h0080, 32'h8000_0102, OKAY);
    write_expect(16'h000C, 32'd9, 4'hF, OKAY);
    if (tbl_valid !== 1'b1 || tbl_index != 8'h11 || tbl_table != 2'd2 || tbl_write != 1'b1) begin
      fail("pending table access not offered as written");
    end
    hold_tables = 0;
    wait_table_idle();
    read_expect(16'h0084, 32'h11, OKAY);
    write_expect(16'h0084, 32'h0000_0022, 4'hF, OKAY);
    read_expect(16'h0084, 32'h22, OKAY);

    // A write and a read offered together: the write goes first
    $display("seg_regs_tb: write and read offered together");
    begin
      bit write_done;
      bit read_done;
      bit read_accepted;
      bit write_accepted;
      int steps;
      write_done = 0;
      read_done = 0;
      read_accepted = 0;
      write_accepted = 0;
      steps = 0;
      axi_awvalid = 1'b1;
      axi_awaddr = 16'h000C;
      axi_wvalid = 1'b1;
      axi_wdata = 32'd21;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = 16'h000C;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      while (!(write_done && read_done) && steps < 200) begin
        #18;
        if (axi_awready && axi_arready) begin
          fail("write and read accepted together");
        end
        if (axi_arready && !write_accepted) begin
          fail("read accepted before the write");
        end
        if (axi_awready) begin
          write_accepted = 1;
        end
        if (axi_arready) begin
          read_accepted = 1;
        end
        if (axi_bvalid) begin
          write_done = 1;
          if (axi_bresp != OKAY) begin
            fail("write of the pair answered with an error");
          end
        end
        if (axi_rvalid) begin
          read_done = 1;
          if (!write_done) begin
            fail("read answered before the write");
          end
          if (axi_rdata != 32'd21 || axi_rresp != OKAY) begin
            fail($sformatf("read of the pair returned %0d", axi_rdata));
          end
        end
        axi_step();
        if (write_accepted) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
        if (read_accepted) begin
          axi_arvalid = 1'b0;
        end
        if (write_done) begin
          axi_bready = 1'b0;
        end
        if (read_done) begin
          axi_rready = 1'b0;
        end
        steps++;
      end
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (!(write_done && read_done)) begin
        fail("write and read pair did not complete");
      end
    end

    // AXI reset alone after an odd number of accesses: no phantom core write
    $display("seg_regs_tb: AXI reset after an odd number of accesses");
    for (int width = 1; width <= 3; width++) begin
      write_expect(16'h0008, 32'h1, 4'hF, OKAY);
      read_value(16'h0000, data);
      write_expect(16'h0018, 32'h0000_F00D + 32'(width), 4'hF, OKAY);
      write_expect(16'h0084, 32'h0000_0044, 4'hF, OKAY);
      write_expect(16'h0080, 32'h0000_0101, 4'hF, OKAY);
      wait_table_idle();
      write_expect(16'h0018, 32'h0000_BEE0 + 32'(width), 4'hF, OKAY);
      if (dut.u_engine.req_toggle != 1'b1) begin
        read_value(16'h0018, data);
      end
      if (dut.u_engine.req_toggle != 1'b1) begin
        fail("setup did not leave the request toggle at 1");
      end
      writes_before = en_writes;
      rising_before = tbl_rising;
      pulse_axi_reset(width);
      repeat (20) @(negedge clk);
      if (en_writes != writes_before || tbl_rising != rising_before) begin
        fail($sformatf("AXI reset of %0d cycles replayed a request", width));
      end
      axi_step();
      read_expect(16'h0018, 32'h0000_BEE0 + 32'(width), OKAY);
      read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b010}, OKAY);
      if (en_writes != writes_before) begin
        fail("a phantom DEST_ENABLE write");
      end
    end

    // AXI reset with an access outstanding; the late answer is dropped
    $display("seg_regs_tb: AXI reset with an access outstanding");
    // The reset register rises on the acceptance edge (offset -1) or after 0 to 3 clk edges.
    for (int offset = -1; offset < 4; offset++) begin
      write_expect(16'h000C, 32'd17, 4'hF, OKAY);
      axi_arvalid = 1'b1;
      axi_araddr = 16'h0000;
      do begin
        #18;
        accepted = axi_arready;
        if (!accepted) begin
          axi_step();
        end
      end while (!accepted);
      if (offset < 0) begin
        axi_reset_request = 1;
      end
      axi_step();
      axi_arvalid = 1'b0;
      repeat (offset < 0 ? 0 : offset) @(posedge clk);
      #1;
      axi_reset_request = 1;
      @(posedge axi_clk);
      @(posedge axi_clk);
      #1;
      axi_reset_request = 0;
      while (axi_rst) begin
        @(posedge axi_clk);
        #1;
      end
      // Offer the next read in the first cycle after the reset
      read_expect(16'h000C, 32'd17, OKAY);
      if (axi_rvalid || axi_bvalid) begin
        fail("a stale response after the AXI reset");
      end
    end

    // Core reset with an access outstanding: SLVERR, no hang
    // The reset starts on the acceptance edge (offset -1) or 0 to 9 clk edges after it. Up to
    // edge 2 the core cannot have answered, so SLVERR is required; later the answer may be on its way.
    $display("seg_regs_tb: core reset with an access outstanding");
    for (int offset = -1; offset < 10; offset++) begin
      bit is_write;
      bit answered;
      bit must_fail;
      is_write = (offset + 2) % 2 == 0;
      must_fail = offset <= 2;
      wait_core_active();
      axi_step();
      write_expect(16'h0008, 32'h1, 4'hF, OKAY);
      write_expect(16'h000C, 32'd30, 4'hF, OKAY);
      if (is_write) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_awaddr = 16'h0020;
        axi_wdata = 32'h5555_0000 + 32'(offset);
        axi_wstrb = 4'hF;
      end
      else begin
        axi_arvalid = 1'b1;
        axi_araddr = 16'h000C;
      end
      do begin
        #18;
        accepted = axi_awready || axi_arready;
        if (!accepted) begin
          axi_step();
        end
      end while (!accepted);
      if (offset < 0) begin
        core_reset_request = 1;
      end
      @(posedge axi_clk);
      #1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      // Count clk edges from the acceptance edge
      if (offset >= 0) begin
        #4;
        repeat (offset) @(posedge clk);
        #1;
        core_reset_request = 1;
        @(posedge clk);
        #1;
      end
      core_reset_request = 0;
      axi_step();
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      answered = 0;
      for (int waited = 0; waited < 100 && !answered; waited++) begin
        #18;
        if (axi_bvalid || axi_rvalid) begin
          answered = 1;
          if (is_write ? axi_bresp == SLVERR : (axi_rresp == SLVERR && axi_rdata == 0)) begin
            $display("seg_regs_tb: reset %0d edges after acceptance: SLVERR", offset);
          end
          else if (!must_fail && (is_write ? axi_bresp == OKAY : (axi_rresp == OKAY && axi_rdata == 30))) begin
            $display("seg_regs_tb: reset %0d edges after acceptance: answered before the reset", offset);
          end
          else begin
            fail($sformatf("wrong response to an access caught by a core reset (offset %0d)", offset));
          end
        end
        axi_step();
      end
      if (!answered) begin
        fail($sformatf("no response after a core reset (offset %0d)", offset));
      end
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      // Offer an access in the first cycle after the core is active again
      while (!core_active) begin
        @(posedge axi_clk);
        #1;
      end
      read_expect(16'h000C, 32'd8, OKAY);
      read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b011}, OKAY);
      read_expect(16'h0020, 32'd0, OKAY);
    end
    check_reset_values("core reset", 1'b1);

    // AXI reset while the core is in reset keeps CORE_RESET; an AXI reset alone clears it
    $display("seg_regs_tb: CORE_RESET across resets");
    pulse_axi_reset(2);
    read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b010}, OKAY);
    write_expect(16'h000C, 32'd5, 4'hF, OKAY);
    fork
      pulse_core_reset(4);
      pulse_axi_reset(1);
    join
    wait_core_active();
    axi_step();
    read_expect(16'h0008, {7'd0, 9'd137, 13'd0, 3'b011}, OKAY);
    read_expect(16'h000C, 32'd8, OKAY);

    // Readies stay low through initialization, and an access offered early waits for it
    $display("seg_regs_tb: access offered during initialization");
    pulse_core_reset(2);
    read_expect(16'h0000, 32'h5345_4701, OKAY);
    if (!core_active) begin
      fail("read completed before the core was active");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #5000000;
    $display("ERROR: bench timed out");
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
