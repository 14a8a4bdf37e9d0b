// Segmenter top-level testbench

`timescale 1ns/1ps

module seg_top_tb;
  import seg_ref::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CREDIT_LIMIT = 16'h000C;
  localparam logic [15:0] REG_DEST_ENABLE = 16'h0010;
  localparam logic [15:0] REG_RX_PACKETS = 16'h0040;
  localparam logic [15:0] REG_RX_DROPS = 16'h0044;
  localparam logic [15:0] REG_RUNT_BEATS = 16'h0048;
  localparam logic [15:0] REG_ZERO_COPY = 16'h004C;
  localparam logic [15:0] REG_DISABLED_COPIES = 16'h0050;
  localparam logic [15:0] REG_TX_CELLS = 16'h0054;
  localparam logic [15:0] REG_CRC_ERRORS = 16'h0058;
  localparam logic [15:0] REG_CREDIT_OVERFLOWS = 16'h005C;
  localparam logic [15:0] REG_BANK_HAZARDS = 16'h0060;
  localparam logic [15:0] REG_CELL_MISMATCHES = 16'h0064;
  localparam logic [15:0] REG_LIST_ERRORS = 16'h0068;
  localparam logic [15:0] REG_TBL_CTRL = 16'h0080;
  localparam logic [15:0] REG_TBL_INDEX = 16'h0084;
  localparam logic [15:0] REG_TBL_DATA0 = 16'h0088;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // Bounds of the interface document
  localparam int RESPONSE_BOUND = 16;
  localparam int TABLE_BOUND = 8;
  localparam int INIT_BOUND = 300;
  localparam int INIT_MIN = 256;

  localparam int TABLE_A = 0;
  localparam int TABLE_B = 1;
  localparam int TABLE_TEMPLATE = 2;
  localparam int TABLE_SEQUENCE = 3;

  // Clocks from one process, axi_clk rising with every other clk edge
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic in_sop;
  logic in_eop;
  logic [4:0] in_empty;
  logic [31:0] in_tag;

  logic eg_valid;
  logic [511:0] eg_payload;
  logic [63:0] eg_header;
  logic [31:0] eg_crc;
  logic eg_active;
  logic eg_credit_valid;
  logic [7:0] eg_credit_dest;

  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic test_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  seg_top dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_empty        (in_empty),
    .in_tag          (in_tag),
    .eg_valid        (eg_valid),
    .eg_payload      (eg_payload),
    .eg_header       (eg_header),
    .eg_crc          (eg_crc),
    .eg_active       (eg_active),
    .eg_credit_valid (eg_credit_valid),
    .eg_credit_dest  (eg_credit_dest),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  seg_model model;
  string test_name;
  longint cycle;
  longint axi_cycle;
  longint cycle_limit = 0;

  // Hold the design's assertions off until the power-up reset reaches every unit
  // A netlist starts from random register values, and a synchronized reset is
  // not yet asserted in the first cycles.
  initial begin
    $assertoff(0);
    wait (rst_n === 1'b0);
    repeat (10) @(negedge clk);
    $asserton(0);
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  function void fail(string text);
    model.error($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Ingress driver

  class seg_beat;
    bit [255:0] data;
    bit sop;
    bit eop;
    bit [4:0] empty;
    bit [31:0] tag;
    seg_packet packet;
    bit count_runt;
    bit count_drop;
  endclass

  seg_beat beats [$];
  seg_beat current_beat;
  bit ingress_flush;
  int ingress_gap_pct;
  longint beats_taken;
  longint window_beats;
  longint window_cells;
  bit measuring;

  function void queue_beat(bit [255:0] data, bit sop, bit eop, int empty, bit [31:0] tag, seg_packet packet, bit count_runt, bit count_drop);
    seg_beat beat;
    beat = new();
    beat.data = data;
    beat.sop = sop;
    beat.eop = eop;
    beat.empty = eop ? 5'(empty) : 5'($urandom);
    beat.tag = sop ? tag : $urandom;
    beat.packet = packet;
    beat.count_runt = count_runt;
    beat.count_drop = count_drop;
    beats.push_back(beat);
  endfunction

  // Queue the beats of a packet; garbage fills the unused bytes of the last beat
  function void queue_packet(seg_packet packet, bit kept, bit count_drop, int stop_after);
    int total_beats;
    int valid;
    bit [255:0] data;
    total_beats = (packet.length + 31) / 32;
    for (int b = 0; b < total_beats; b++) begin
      if (stop_after >= 0 && b >= stop_after)
        break;
      valid = (b == total_beats - 1) ? packet.length - 32 * b : 32;
      for (int k = 0; k < 8; k++)
        data[32*k +: 32] = $urandom;
      for (int k = 0; k < valid; k++)
        data[8*k +: 8] = packet.data[32 * b + k];
      queue_beat(data, b == 0, b == total_beats - 1, 32 - valid, packet.tag,
                 (kept && b == total_beats - 1) ? packet : null, 0,
                 count_drop && (b == total_beats - 1 || b == stop_after - 1));
    end
  endfunction

  function seg_packet send_packet(bit [31:0] tag, int length);
    seg_packet packet;
    packet = model.new_packet(tag, length);
    queue_packet(packet, 1, 0, -1);
    return packet;
  endfunction

  function void send_runt();
    bit [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = $urandom;
    queue_beat(data, 0, $urandom_range(0, 1), $urandom_range(0, 31), $urandom, null, 1, 0);
  endfunction

  // Drive at the falling edge; a beat offered with in_ready high was taken at the rising edge since
  bit ready_seen;

  always @(negedge clk) begin
    if (ingress_flush) begin
      beats.delete();
      current_beat = null;
      ingress_flush = 0;
    end
    else if (current_beat != null && in_valid && ready_seen) begin
      beats_taken++;
      if (measuring)
        window_beats++;
      if (current_beat.count_runt)
        model.runt_beats++;
      if (current_beat.count_drop)
        model.rx_drops++;
      if (current_beat.packet != null)
        model.packet_arrived(current_beat.packet);
      current_beat = null;
    end
    if (current_beat == null && beats.size() > 0 && $urandom_range(0, 99) >= ingress_gap_pct)
      current_beat = beats.pop_front();
    if (current_beat != null) begin
      in_valid = 1;
      in_data = current_beat.data;
      in_sop = current_beat.sop;
      in_eop = current_beat.eop;
      in_empty = current_beat.empty;
      in_tag = current_beat.tag;
    end
    else begin
      in_valid = 0;
      in_data = {8{$urandom}};
      in_sop = 1'($urandom);
      in_eop = 1'($urandom);
      in_empty = 5'($urandom);
      in_tag = $urandom;
    end
    ready_seen = in_ready;
  end

  // Fabric adapter: checks every cell and returns credits after a delay

  bit adapter_reset;
  bit adapter_live;
  bit adapter_wait_low;
  bit armed;
  int credit_delay;
  int credit_jitter;
  int credit_limit;
  longint credit_due [$];
  int credit_dest [$];
  int granted [256];
  int received [256];
  bit hold [256];
  int held [256];
  bit force_credit;
  int force_dest;
  int low_cycles;
  int inactive_cycles;
  longint live_cycle;
  longint last_cell_cycle;

  function void adapter_clear();
    credit_due.delete();
    credit_dest.delete();
    for (int d = 0; d < 256; d++) begin
      granted[d] = 0;
      received[d] = 0;
      held[d] = 0;
    end
  endfunction

  function void give_credits(int d, int count);
    for (int i = 0; i < count; i++) begin
      credit_due.push_front(0);
      credit_dest.push_front(d);
    end
  endfunction

  function void schedule_credit(int d, longint due);
    int position;
    position = credit_due.size();
    while (position > 0 && credit_due[position - 1] > due)
      position--;
    credit_due.insert(position, due);
    credit_dest.insert(position, d);
  endfunction

  function void release_held(int d);
    hold[d] = 0;
    for (int i = 0; i < held[d]; i++)
      schedule_credit(d, cycle);
    held[d] = 0;
  endfunction

  always @(negedge clk) begin
    // Count the cycles since eg_active fell
    if (eg_active)
      inactive_cycles = 0;
    else if (inactive_cycles < 1000)
      inactive_cycles++;

    if (adapter_reset) begin
      adapter_clear();
      adapter_reset = 0;
      adapter_live = 0;
      adapter_wait_low = 1;
    end
    else if (!adapter_live) begin
      if (adapter_wait_low && rst_n && !eg_active)
        adapter_wait_low = 0;
      else if (!adapter_wait_low && eg_active) begin
        adapter_live = 1;
        armed = 1;
        live_cycle = cycle;
        low_cycles = 0;
      end
    end

    if (adapter_live) begin
      if (!eg_active) begin
        low_cycles++;
        if (low_cycles == 1)
          fail("eg_active fell without a core reset");
      end
      if (eg_valid) begin
        int d;
        d = int'(eg_header[31:24]);
        model.cell_out(eg_payload, eg_header, eg_crc, cycle);
        last_cell_cycle = cycle;
        if (measuring)
          window_cells++;
        received[d]++;
        if (received[d] > granted[d])
          fail($sformatf("destination %0d received %0d cells but was given %0d credits", d, received[d], granted[d]));
        if (hold[d])
          held[d]++;
        else
          schedule_credit(d, cycle + credit_delay + $urandom_range(0, credit_jitter));
      end
      else if (eg_payload != '0 || eg_header != '0 || eg_crc != '0)
        fail("eg_payload, eg_header or eg_crc not zero while eg_valid is low");
    end
    else if (armed && rst_n && !adapter_wait_low && !eg_active) begin
      // A cell may still leave in the first two cycles after eg_active falls
      if (eg_valid && inactive_cycles > 2)
        fail($sformatf("eg_valid high %0d cycles after eg_active fell", inactive_cycles));
      if (!eg_valid && (eg_payload != '0 || eg_header != '0 || eg_crc != '0))
        fail("eg_payload, eg_header or eg_crc not zero while eg_valid is low");
    end

    // Keep a forced credit up to the first cycle with eg_active high, where it counts
    if (force_credit && rst_n) begin
      eg_credit_valid = 1;
      eg_credit_dest = 8'(force_dest);
      if (adapter_live) begin
        granted[force_dest]++;
        force_credit = 0;
      end
    end
    else if (adapter_live && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      eg_credit_valid = 1;
      eg_credit_dest = 8'(credit_dest[0]);
      granted[credit_dest[0]]++;
      void'(credit_due.pop_front());
      void'(credit_dest.pop_front());
    end
    else begin
      eg_credit_valid = 0;
      eg_credit_dest = 8'($urandom);
    end
  end

  // Ports that accept nothing during a reset

  int core_reset_cycles;
  int axi_reset_cycles;
  longint rst_rise_cycle;
  bit init_checked;

  always @(negedge clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles > 3 && (in_ready || eg_active))
      fail("in_ready or eg_active high while the core is in reset");
    if (armed && !rst_n && core_reset_cycles > 5 && (axi_awready || axi_wready || axi_arready))
      fail("an AXI ready is high while the core is in reset");
  end

  always @(negedge clk) if (!axi_clk) begin
    if (!axi_rst_n)
      axi_reset_cycles++;
    else
      axi_reset_cycles = 0;
    if (axi_reset_cycles > 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("AXI handshake signals high while the AXI domain is in reset");
  end

  // Track the initialization after a core reset
  always @(negedge clk) begin
    if (!rst_n) begin
      rst_rise_cycle = -1;
      init_checked = 0;
    end
    else if (rst_rise_cycle < 0)
      rst_rise_cycle = cycle;
    if (rst_n && rst_rise_cycle >= 0 && !init_checked) begin
      if (eg_active) begin
        init_checked = 1;
        if (cycle - rst_rise_cycle < INIT_MIN)
          fail($sformatf("eg_active rose %0d cycles after rst_n, before the 256-cycle initialization", cycle - rst_rise_cycle));
      end
      else if (in_ready || axi_awready || axi_wready || axi_arready)
        fail("a port is ready before initialization is done");
      else if (cycle - rst_rise_cycle > INIT_BOUND) begin
        fail("initialization did not finish within 300 cycles");
        init_checked = 1;
      end
    end
  end

  // AXI4-Lite master

  int axi_completed;
  bit bench_axi_reset;

  always @(negedge clk) if (!axi_clk) begin
    if (armed && axi_rst_n && axi_reset_cycles == 0 && !bench_axi_reset) begin
      if (axi_bvalid && !axi_bready)
        fail("write response with no write outstanding");
      if (axi_rvalid && !axi_rready)
        fail("read response with no read outstanding");
    end
  end

  // Set to offer the next access at the current step instead of the next one
  bit axi_now;

  longint last_ar_cycle;

  // One agent process drives the port, so the access tasks are elaborated once
  class seg_access;
    bit write;
    bit both;
    bit now;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [15:0] read_addr;
    int resp;
    int read_resp;
    logic [31:0] rdata;
    longint write_done;
    longint read_done;
    bit done;
  endclass

  seg_access axi_queue [$];
  event axi_kick;

  // Table window with a shadow of its data registers
  logic [31:0] window_data [4];
  logic [31:0] window_index;
  bit window_known;
  int table_waits;
  int table_worst;

  // Configuration helpers

  logic [15:0] template_pad;
  logic [23:0] template_low;
  logic [7:0] template_salt;

  function automatic logic [127:0] template_value(int d, int version);
    logic [63:0] first;
    logic [63:0] other;
    first = {template_pad, 4'hA, 4'(version), template_salt, 8'(d), template_low};
    other = {~template_pad, 4'h5, 4'(version), ~template_salt, 8'(d), ~template_low};
    return {other, first};
  endfunction

  function automatic logic [63:0] descriptor(int dests[$], int link, bit last);
    logic [63:0] value;
    value = '0;
    foreach (dests[j]) begin
      value[9*j +: 8] = 8'(dests[j]);
      value[9*j + 8] = 1;
    end
    value[62:54] = 9'(link);
    value[63] = last;
    return value;
  endfunction

  // Traffic generator

  bit generating;
  int traffic_kind;
  int groups [$];
  int unicast_dests [$];
  int min_cells;
  int max_cells;
  int backlog;

  // Pick distinct destinations
  function automatic void pick_dests(int count, output int dests[$]);
    int d;
    dests.delete();
    while (dests.size() < count) begin
      d = $urandom_range(0, 255);
      if (!model.in_list(dests, d))
        dests.push_back(d);
    end
  endfunction

  // Runs

  // Software and test sequences; class methods keep the generated code small
  class seg_software;

    // Step to the falling clk edge just before a rising axi_clk edge; inputs set here are sampled there
    task automatic axi_step();
        do
        @(negedge clk);
      while (axi_clk != 0);
    endtask

    task automatic axi_do_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
      bit address_done;
      bit data_done;
      int waited;
      bit active_throughout;
      if (!axi_now)
        axi_step();
      axi_now = 0;
      axi_awvalid = 1;
      axi_awaddr = addr;
      axi_awprot = 3'($urandom);
      axi_wvalid = 1;
      axi_wdata = data;
      axi_wstrb = strb;
      address_done = 0;
      data_done = 0;
      waited = 0;
      resp = ABORTED;
      forever begin
        if (!axi_rst_n && axi_reset_cycles > 2) begin
          axi_awvalid = 0;
          axi_wvalid = 0;
          return;
        end
        if (axi_awvalid && axi_awready)
          address_done = 1;
        if (axi_wvalid && axi_wready)
          data_done = 1;
        if (address_done != data_done)
          fail($sformatf("write to %04x: awready and wready were not high together", addr));
        if (address_done && data_done)
          break;
        waited++;
        if (waited > 1000) begin
          fail($sformatf("write to %04x not taken", addr));
          axi_awvalid = 0;
          axi_wvalid = 0;
          return;
        end
        axi_step();
      end
      axi_bready = 1;
      active_throughout = eg_active;
      waited = 0;
      axi_step();
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_awaddr = 16'($urandom);
      axi_wdata = $urandom;
      forever begin
        if (!axi_rst_n && axi_reset_cycles > 2) begin
          axi_bready = 0;
          return;
        end
        if (!eg_active)
          active_throughout = 0;
        if (axi_bvalid)
          break;
        waited++;
        if (waited > 1000) begin
          fail($sformatf("write to %04x never answered", addr));
          axi_bready = 0;
          return;
        end
        axi_step();
      end
      if (active_throughout && waited + 1 > RESPONSE_BOUND)
        fail($sformatf("write to %04x answered %0d axi_clk cycles after it was taken", addr, waited + 1));
      resp = int'(axi_bresp);
      axi_step();
      axi_bready = 0;
      axi_completed++;
    endtask

    task automatic axi_do_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
      int waited;
      bit active_throughout;
      if (!axi_now)
        axi_step();
      axi_now = 0;
      axi_arvalid = 1;
      axi_araddr = addr;
      axi_arprot = 3'($urandom);
      waited = 0;
      resp = ABORTED;
      data = 'x;
      // A read offered as the reset pin falls is still taken while arready is high
      forever begin
        if (axi_arready)
          break;
        if (!axi_rst_n && axi_reset_cycles > 2) begin
          axi_arvalid = 0;
          return;
        end
        waited++;
        if (waited > 1000) begin
          fail($sformatf("read of %04x not taken", addr));
          axi_arvalid = 0;
          return;
        end
        axi_step();
      end
      last_ar_cycle = axi_cycle;
      axi_rready = 1;
      active_throughout = eg_active;
      waited = 0;
      axi_step();
      axi_arvalid = 0;
      axi_araddr = 16'($urandom);
      forever begin
        if (!axi_rst_n && axi_reset_cycles > 2) begin
          axi_rready = 0;
          return;
        end
        if (!eg_active)
          active_throughout = 0;
        if (axi_rvalid)
          break;
        waited++;
        if (waited > 1000) begin
          fail($sformatf("read of %04x never answered", addr));
          axi_rready = 0;
          return;
        end
        axi_step();
      end
      if (active_throughout && waited + 1 > RESPONSE_BOUND)
        fail($sformatf("read of %04x answered %0d axi_clk cycles after it was taken", addr, waited + 1));
      resp = int'(axi_rresp);
      data = axi_rdata;
      axi_step();
      axi_rready = 0;
      axi_completed++;
    endtask

    task automatic axi_submit(seg_access request);
      request.now = axi_now;
      axi_now = 0;
      request.done = 0;
      axi_queue.push_back(request);
      -> axi_kick;
      while (!request.done)
        @(negedge clk);
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
      seg_access request;
      request = new();
      request.write = 1;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      axi_submit(request);
      resp = request.resp;
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
      seg_access request;
      request = new();
      request.write = 0;
      request.addr = addr;
      axi_submit(request);
      data = request.rdata;
      resp = request.resp;
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
      int resp;
      axi_write(addr, data, 4'hF, resp);
      if (resp != OKAY)
        fail($sformatf("write of %08x to %04x answered %0d", data, addr, resp));
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      int resp;
      axi_read(addr, data, resp);
      if (resp != OKAY)
        fail($sformatf("read of %04x answered %0d", addr, resp));
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %04x reads %08x, expected %08x (mask %08x)", addr, data, expected, mask));
    endtask

    task automatic window_set(input int index, input logic [127:0] value, input int words);
        for (int w = 0; w < words; w++)
        if (!window_known || window_data[w] !== value[32*w +: 32]) begin
          reg_write(REG_TBL_DATA0 + 16'(4 * w), value[32*w +: 32]);
          window_data[w] = value[32*w +: 32];
        end
      if (!window_known || window_index !== 32'(index)) begin
        reg_write(REG_TBL_INDEX, 32'(index));
        window_index = 32'(index);
      end
      window_known = 1;
    endtask

    // Poll BUSY; the first read taken TABLE_BOUND cycles after the response must find it clear
    task automatic wait_table(input bit bounded, input longint response_cycle, input int limit);
      logic [31:0] data;
      int polls;
      polls = 0;
      forever begin
        reg_read(REG_TBL_CTRL, data);
        if (!data[31])
          break;
        if (bounded && last_ar_cycle - response_cycle >= TABLE_BOUND) begin
          fail($sformatf("table access still busy %0d axi_clk cycles after its TBL_CTRL write was answered", last_ar_cycle - response_cycle));
          bounded = 0;
        end
        polls++;
        if (polls > limit) begin
          fail("table access never completed");
          break;
        end
      end
      if (int'(axi_cycle - response_cycle) > table_worst)
        table_worst = int'(axi_cycle - response_cycle);
    endtask

    task automatic table_write(input int table_number, input int index, input logic [127:0] value);
      longint response_cycle;
      window_set(index, value, table_number == TABLE_SEQUENCE ? 1 : (table_number == TABLE_TEMPLATE ? 4 : 2));
      reg_write(REG_TBL_CTRL, 32'h100 | 32'(table_number));
      response_cycle = axi_cycle;
      wait_table(table_number >= TABLE_TEMPLATE, response_cycle, 2000);
    endtask

    task automatic table_read(input int table_number, input int index, output logic [127:0] value);
      longint response_cycle;
      logic [31:0] data;
      if (!window_known || window_index !== 32'(index)) begin
        reg_write(REG_TBL_INDEX, 32'(index));
        window_index = 32'(index);
      end
      reg_write(REG_TBL_CTRL, 32'(table_number));
      response_cycle = axi_cycle;
      wait_table(table_number >= TABLE_TEMPLATE, response_cycle, 2000);
      value = '0;
      for (int w = 0; w < (table_number == TABLE_SEQUENCE ? 1 : 4); w++) begin
        reg_read(REG_TBL_DATA0 + 16'(4 * w), data);
        value[32*w +: 32] = data;
        window_data[w] = data;
      end
    endtask

    task automatic set_template(input int d, input int version);
      table_write(TABLE_TEMPLATE, d, template_value(d, version));
      model.template_set(d, template_value(d, version));
    endtask

    task automatic set_list(input int table_number, input int index, input logic [63:0] value);
      table_write(table_number, index, {64'h0, value});
      if (table_number == TABLE_A)
        model.list_a[index] = value;
      else
        model.list_b[index] = value;
    endtask

    task automatic set_enables(input int dests[$], input bit value);
      logic [31:0] words [8];
      bit touched [8];
      for (int w = 0; w < 8; w++) begin
        touched[w] = 0;
        for (int i = 0; i < 32; i++)
          words[w][i] = model.enable[32 * w + i];
      end
      foreach (dests[i]) begin
        words[dests[i] / 32][dests[i] % 32] = value;
        touched[dests[i] / 32] = 1;
      end
      for (int w = 0; w < 8; w++)
        if (touched[w]) begin
          reg_write(REG_DEST_ENABLE + 16'(4 * w), words[w]);
          for (int i = 0; i < 32; i++)
            model.enable[32 * w + i] = words[w][i];
        end
    endtask

    task automatic set_credit_limit(input int limit);
      reg_write(REG_CREDIT_LIMIT, 32'(limit));
      credit_limit = limit;
    endtask

    // Reset both domains, as at power-up, releasing axi_rst_n the given number of cycles after rst_n
    task automatic power_up(input int axi_lag);
      logic [31:0] status;
      bench_axi_reset = 1;
      rst_n = 0;
      axi_rst_n = 0;
      adapter_reset = 1;
      repeat (20) @(negedge clk);
      rst_n = 1;
      if (axi_lag > 0) begin
        repeat (axi_lag) @(negedge clk);
        if (!eg_active)
          fail($sformatf("initialization not done %0d cycles after rst_n rose", axi_lag));
        note($sformatf("core initialized, releasing axi_rst_n %0d cycles after rst_n", axi_lag));
      end
      axi_rst_n = 1;
      axi_completed = 0;
      bench_axi_reset = 0;
      wait_active(1);
      note("reset done, initialization finished");
      expect_reg(REG_ID, 32'h5345_4701, 32'hFFFF_FFFF);
      reg_read(REG_STATUS, status);
      if ((status & 32'h01FF_0007) !== 32'h0100_0003)
        fail($sformatf("STATUS reads %08x after power-up with axi_rst_n released %0d cycles after rst_n, expected CORE_RESET 1, INIT_DONE 1 and 256 free blocks",
                       status, axi_lag));
      expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
      expect_reg(REG_CREDIT_LIMIT, 32'd8, 32'hFFFF_FFFF);
      expect_reg(REG_TBL_CTRL, 32'h0, 32'hFFFF_FFFF);
    endtask

    task automatic wait_active(input bit adapter_too);
      int waited;
      waited = 0;
      while (!eg_active || (adapter_too && !adapter_live)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("eg_active never rose");
          return;
        end
      end
    endtask

    task automatic configure(input int dests[$], input int limit);
      note($sformatf("configuring %0d destinations, credit limit %0d", dests.size(), limit));
      set_credit_limit(limit);
      foreach (dests[i])
        set_template(dests[i], 0);
      set_enables(dests, 1);
    endtask

    task automatic start_credits(input int dests[$]);
        foreach (dests[i])
        give_credits(dests[i], credit_limit);
    endtask

    // Wait until every expected copy has left and the egress is quiet
    task automatic drain(input int limit);
      int waited;
      waited = 0;
      while (beats.size() > 0 || current_beat != null) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail("ingress never drained");
          return;
        end
      end
      while (model.outstanding() > 0 || cycle - last_cell_cycle < 40) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("drain timed out with %0d copies outstanding", model.outstanding()));
          model.report_outstanding();
          return;
        end
      end
      model.retire();
    endtask

    task automatic check_counters(input int overflows);
      logic [31:0] data;
      int polls;
      note("checking counters");
      expect_reg(REG_RX_PACKETS, 32'(model.rx_packets), 32'hFFFF_FFFF);
      expect_reg(REG_RX_DROPS, 32'(model.rx_drops), 32'hFFFF_FFFF);
      expect_reg(REG_RUNT_BEATS, 32'(model.runt_beats), 32'hFFFF_FFFF);
      expect_reg(REG_ZERO_COPY, 32'(model.zero_copy), 32'hFFFF_FFFF);
      expect_reg(REG_DISABLED_COPIES, 32'(model.disabled_copies), 32'hFFFF_FFFF);
      expect_reg(REG_TX_CELLS, 32'(model.tx_cells), 32'hFFFF_FFFF);
      expect_reg(REG_CRC_ERRORS, 32'h0, 32'hFFFF_FFFF);
      expect_reg(REG_CREDIT_OVERFLOWS, 32'(overflows), 32'hFFFF_FFFF);
      expect_reg(REG_BANK_HAZARDS, 32'h0, 32'hFFFF_FFFF);
      expect_reg(REG_CELL_MISMATCHES, 32'h0, 32'hFFFF_FFFF);
      expect_reg(REG_LIST_ERRORS, 32'(model.list_errors), 32'hFFFF_FFFF);
      polls = 0;
      forever begin
        reg_read(REG_STATUS, data);
        if (data[24:16] == 9'd256)
          break;
        polls++;
        if (polls > 50) begin
          fail($sformatf("STATUS.FREE_BLOCKS is %0d after the traffic drained, expected 256", data[24:16]));
          break;
        end
      end
    endtask

    // Read back every destination's sequence number
    task automatic check_sequences(input int dests[$]);
      logic [127:0] value;
      foreach (dests[i]) begin
        table_read(TABLE_SEQUENCE, dests[i], value);
        if (value[31:0] !== model.sequence_next[dests[i]])
          fail($sformatf("sequence number of destination %0d reads %0d, expected %0d", dests[i], value[31:0], model.sequence_next[dests[i]]));
      end
    endtask

    task automatic generate_traffic();
      int length;
      bit [31:0] tag;
      while (generating) begin
        if (beats.size() < backlog) begin
          if (unicast_dests.size() > 0 && (groups.size() == 0 || $urandom_range(0, 1) == 0))
            tag = 32'(unicast_dests[$urandom_range(0, unicast_dests.size() - 1)]);
          else
            tag = 32'h8000_0000 | 32'(groups[$urandom_range(0, groups.size() - 1)]);
          if (traffic_kind == 0)
            length = 64 * $urandom_range(min_cells, max_cells);
          else
            length = $urandom_range(1, 64 * max_cells);
          void'(send_packet(tag, length));
        end
        else
          @(posedge clk);
      end
    endtask

    task automatic measure(input int warmup, input int window, output real copy_pct, output real ingress_pct);
      repeat (warmup) @(posedge clk);
      window_beats = 0;
      window_cells = 0;
      measuring = 1;
      repeat (window) @(posedge clk);
      measuring = 0;
      copy_pct = 100.0 * real'(window_cells) / real'(window);
      ingress_pct = 100.0 * real'(window_beats) / real'(window);
    endtask

    // Groups of two from a destination set, one descriptor each
    task automatic make_pair_groups(input int dests[$], input int count, input int first_group);
      int pair [$];
      groups.delete();
      for (int g = 0; g < count; g++) begin
        pair.delete();
        pair.push_back(dests[(2 * g) % dests.size()]);
        pair.push_back(dests[(2 * g + 1 + g / (dests.size() / 2)) % dests.size()]);
        if (pair[0] == pair[1])
          pair[1] = dests[(2 * g + 2) % dests.size()];
        set_list(TABLE_A, first_group + g, descriptor(pair, 0, 1));
        groups.push_back(first_group + g);
      end
    endtask

    // Every destination takes exactly its limit with its returns held, so no credit was lost or gained
    task automatic check_credit_levels(input int dests[$]);
      int taken_before [$];
      note("credit levels: returns held, one packet longer than the limit to each destination");
      foreach (dests[i]) begin
        hold[dests[i]] = 1;
        taken_before.push_back(received[dests[i]]);
      end
      foreach (dests[i])
        void'(send_packet(32'(dests[i]), 64 * (credit_limit + 2)));
      repeat (40 * (credit_limit + 2) + 400) @(negedge clk);
      foreach (dests[i])
        if (received[dests[i]] - taken_before[i] != credit_limit)
          fail($sformatf("destination %0d took %0d cells with its returns held, expected its limit of %0d",
                         dests[i], received[dests[i]] - taken_before[i], credit_limit));
      foreach (dests[i])
        release_held(dests[i]);
      drain(15000);
    endtask

    // Packet sizes: 1 to 8 cells, one cell, or the longest packet of 144 cells
    task automatic run_sustained(input int size_kind);
      int dests [$];
      real copy_pct;
      real ingress_pct;
      pick_dests(8, dests);
      configure(dests, 32);
      make_pair_groups(dests, 8, 16);
      credit_delay = 8;
      credit_jitter = 0;
      start_credits(dests);
      repeat (300) @(posedge clk);
      traffic_kind = 0;
      min_cells = size_kind == 2 ? 144 : 1;
      max_cells = size_kind == 0 ? 8 : (size_kind == 1 ? 1 : 144);
      backlog = 24;
      generating = 1;
      case (size_kind)
        0: note("sustained traffic: 1 to 8 cells to groups of two");
        1: note("sustained traffic: 64-byte packets to groups of two");
        default: note("sustained traffic: 9216-byte packets back to back to groups of two");
      endcase
      fork
        generate_traffic();
      join_none
      measure(1500, 4000, copy_pct, ingress_pct);
      generating = 0;
      if (size_kind == 2) begin
        $display("FIGURE long_copy_rate_pct %0.1f", copy_pct);
        $display("FIGURE long_ingress_rate_pct %0.1f", ingress_pct);
      end
      else begin
        $display("FIGURE copy_rate_pct %0.1f", copy_pct);
        $display("FIGURE ingress_rate_pct %0.1f", ingress_pct);
      end
      if (copy_pct < 99.0 || ingress_pct < 99.0)
        fail($sformatf("rates below 99%%: copies %0.1f%%, beats %0.1f%%", copy_pct, ingress_pct));
      drain(20000);
      check_credit_levels(dests);
      check_counters(0);
      check_sequences(dests);
    endtask

    // Register behaviour with the block idle
    task automatic register_checks();
      logic [31:0] data;
      int resp;
      int write_resp;
      int read_resp;
      longint write_done;
      longint read_done;
      seg_access pair;
      note("register checks");

      // Read-only and unmapped addresses
      reg_write(REG_ID, 32'h0);
      expect_reg(REG_ID, 32'h5345_4701, 32'hFFFF_FFFF);
      reg_write(REG_RX_PACKETS, 32'hFFFF_FFFF);
      expect_reg(REG_RX_PACKETS, 32'h0, 32'hFFFF_FFFF);
      axi_read(16'h0030, data, resp);
      if (resp != SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x0030 answered %0d with %08x", resp, data));
      axi_read(16'h0098, data, resp);
      if (resp != SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x0098 answered %0d with %08x", resp, data));
      axi_read(16'h6C00, data, resp);
      if (resp != SLVERR)
        fail($sformatf("read of unmapped 0x6C00 answered %0d", resp));
      axi_write(16'h0070, 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != SLVERR)
        fail($sformatf("write to unmapped 0x0070 answered %0d", resp));

      // Field widths and byte strobes
      reg_write(REG_CREDIT_LIMIT, 32'hFFFF_FFC5);
      expect_reg(REG_CREDIT_LIMIT, 32'd5, 32'hFFFF_FFFF);
      axi_write(REG_CREDIT_LIMIT, 32'd9, 4'h0, resp);
      expect_reg(REG_CREDIT_LIMIT, 32'd5, 32'hFFFF_FFFF);
      axi_write(REG_CREDIT_LIMIT, 32'h0000_0A09, 4'h2, resp);
      expect_reg(REG_CREDIT_LIMIT, 32'd5, 32'hFFFF_FFFF);
      axi_write(REG_CREDIT_LIMIT, 32'h0000_0A03, 4'h1, resp);
      expect_reg(REG_CREDIT_LIMIT, 32'd3, 32'hFFFF_FFFF);
      axi_write(REG_DEST_ENABLE + 16'd28, 32'hFFFF_FFFF, 4'h4, resp);
      expect_reg(REG_DEST_ENABLE + 16'd28, 32'h00FF_0000, 32'hFFFF_FFFF);
      reg_write(REG_DEST_ENABLE + 16'd28, 32'h0);
      expect_reg(REG_DEST_ENABLE + 16'd28, 32'h0, 32'hFFFF_FFFF);
      reg_write(REG_TBL_INDEX, 32'hABCD_1234);
      expect_reg(REG_TBL_INDEX, 32'h34, 32'hFFFF_FFFF);
      reg_write(REG_TBL_DATA0 + 16'd12, 32'h8765_4321);
      expect_reg(REG_TBL_DATA0 + 16'd12, 32'h8765_4321, 32'hFFFF_FFFF);
      axi_write(REG_TBL_DATA0 + 16'd12, 32'h0000_00AA, 4'h1, resp);
      expect_reg(REG_TBL_DATA0 + 16'd12, 32'h8765_43AA, 32'hFFFF_FFFF);
      window_known = 0;

      // Sticky core-reset flag
      expect_reg(REG_STATUS, 32'h1, 32'h1);
      reg_write(REG_STATUS, 32'h0);
      expect_reg(REG_STATUS, 32'h1, 32'h1);
      axi_write(REG_STATUS, 32'h1, 4'h0, resp);
      expect_reg(REG_STATUS, 32'h1, 32'h1);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      expect_reg(REG_STATUS, 32'h0100_0002, 32'h01FF_0007);

      // A write and a read offered together: the write goes first
      pair = new();
      pair.both = 1;
      pair.addr = REG_CREDIT_LIMIT;
      pair.data = 32'd12;
      pair.strb = 4'hF;
      pair.read_addr = REG_CREDIT_LIMIT;
      axi_submit(pair);
      write_resp = pair.resp;
      read_resp = pair.read_resp;
      write_done = pair.write_done;
      read_done = pair.read_done;
      data = pair.rdata;
      if (write_resp != OKAY || read_resp != OKAY || data !== 32'd12 || read_done <= write_done)
        fail($sformatf("write and read offered together: write %0d at %0d, read %0d at %0d returned %0d", write_resp, write_done, read_resp, read_done, data));
      set_credit_limit(8);
    endtask

    // Ingress stops while INGRESS_ENABLE is 0
    task automatic ingress_enable_check(input int dest);
      longint taken;
      reg_write(REG_CONTROL, 32'h0);
      expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF);
      taken = beats_taken;
      void'(send_packet(32'(dest), 100));
      repeat (60) @(negedge clk);
      if (beats_taken != taken)
        fail("beats taken while CONTROL.INGRESS_ENABLE is 0");
      reg_write(REG_CONTROL, 32'h1);
    endtask

    task automatic run_unicast_mix();
      int dests [$];
      int list [$];
      int off;
      int length;
      int choice;
      int resp;
      logic [31:0] data;
      logic [127:0] value;
      logic [127:0] written_template;
      seg_packet packet;
      bit busy_seen;

      register_checks();
      pick_dests(17, dests);
      off = dests.pop_back();
      configure(dests, 8);

      // Six destinations in one descriptor
      list = dests[0:5];
      set_list(TABLE_A, 1, descriptor(list, 0, 1));

      // Eleven destinations over three descriptors through table B
      list = dests[6:7];
      set_list(TABLE_A, 2, descriptor(list, 9'h100 | 10, 0));
      list = dests[8:13];
      set_list(TABLE_B, 10, descriptor(list, 9'h100 | 11, 0));
      list = {dests[14], dests[15], dests[0]};
      set_list(TABLE_B, 11, descriptor(list, 0, 1));

      // A list that loops on an empty descriptor of table B
      list = dests[1:2];
      set_list(TABLE_A, 4, descriptor(list, 9'h100 | 20, 0));
      list.delete();
      set_list(TABLE_B, 20, descriptor(list, 9'h100 | 20, 0));

      // Read back a descriptor of each table
      table_read(TABLE_B, 10, value);
      if (value[63:0] !== model.list_b[10] || value[127:64] !== '0)
        fail($sformatf("copy list B[10] reads %032x, expected %016x", value, model.list_b[10]));
      table_read(TABLE_A, 3, value);
      if (value[63:0] !== EMPTY_DESCRIPTOR)
        fail($sformatf("unwritten copy list A[3] reads %016x", value[63:0]));

      // Read back every template bit at 0 and at 1
      // The header carries only bits 47:24 and 111:88 of a template, so the other bits are seen
      // only through the window. The disabled destination takes an entry and then its complement.
      note($sformatf("template of disabled destination %0d read back with every bit at 0 and at 1", off));
      written_template = template_value(off, 1);
      for (int pass = 0; pass < 2; pass++) begin
        table_write(TABLE_TEMPLATE, off, written_template);
        model.template_set(off, written_template);
        table_read(TABLE_TEMPLATE, off, value);
        if (value !== written_template)
          fail($sformatf("template of destination %0d reads %032x, expected %032x (bits %032x differ)",
                         off, value, written_template, value ^ written_template));
        written_template = ~written_template;
      end

      credit_delay = 5;
      credit_jitter = 12;
      start_credits(dests);
      ingress_enable_check(dests[3]);

      // Mixed traffic with malformed input
      note("mixed unicast, multicast and malformed packets");
      for (int n = 0; n < 160; n++) begin
        while (beats.size() > 40)
          @(negedge clk);
        choice = $urandom_range(0, 99);
        length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 700) : $urandom_range(1, 160);
        if (choice < 40)
          void'(send_packet(32'(dests[$urandom_range(0, 15)]), length));
        else if (choice < 55)
          void'(send_packet(32'h8000_0001, length));
        else if (choice < 65)
          void'(send_packet(32'h8000_0002, length));
        else if (choice < 70)
          void'(send_packet(32'h8000_0003, length));
        else if (choice < 73)
          void'(send_packet(32'(off), length));
        else if (choice < 80)
          send_runt();
        else if (choice < 86) begin
          packet = model.new_packet(32'(dests[0]) | (32'h1 << $urandom_range(8, 30)), length);
          queue_packet(packet, 0, 1, -1);
        end
        else if (choice < 93) begin
          packet = model.new_packet(32'h8000_0001, 200);
          queue_packet(packet, 0, 1, $urandom_range(1, 6));
          void'(send_packet(32'(dests[$urandom_range(0, 15)]), length));
        end
        else
          void'(send_packet(32'h8000_0000 | 32'($urandom_range(100, 255)), length));
      end

      // Largest packet, then one byte more
      note("9216-byte packet and a 9217-byte packet");
      void'(send_packet(32'(dests[4]), 9216));
      packet = model.new_packet(32'(dests[5]), 9217);
      queue_packet(packet, 0, 1, -1);
      drain(30000);

      // Busy window: a copy-list read waits behind the looping expansion
      note("looping copy list and a table access while busy");
      void'(send_packet(32'h8000_0004, 64));
      while (beats.size() > 0 || current_beat != null)
        @(negedge clk);
      repeat (10) @(negedge clk);
      reg_write(REG_TBL_INDEX, 32'd7);
      window_index = 32'd7;
      reg_write(REG_TBL_CTRL, 32'(TABLE_A));
      busy_seen = 0;
      axi_write(REG_TBL_INDEX, 32'd99, 4'hF, resp);
      if (resp == SLVERR) begin
        busy_seen = 1;
        expect_reg(REG_TBL_CTRL, 32'h8000_0000, 32'h8000_0000);
        axi_write(REG_TBL_DATA0, 32'h5555_5555, 4'hF, resp);
        if (resp != SLVERR)
          fail("write to TBL_DATA0 while BUSY answered OKAY");
        axi_write(REG_TBL_CTRL, 32'h0000_0101, 4'hF, resp);
        if (resp != SLVERR)
          fail("write to TBL_CTRL while BUSY answered OKAY");
      end
      wait_table(0, axi_cycle, 2000);
      expect_reg(REG_TBL_INDEX, busy_seen ? 32'd7 : 32'd99, 32'hFFFF_FFFF);
      if (!busy_seen)
        fail("a copy-list access behind a 64-descriptor expansion was never found busy");
      reg_read(REG_TBL_DATA0, data);
      if (data !== EMPTY_DESCRIPTOR[31:0])
        fail($sformatf("copy list A[7] reads %08x in DATA0", data));
      expect_reg(REG_TBL_DATA0 + 16'd4, EMPTY_DESCRIPTOR[63:32], 32'hFFFF_FFFF);
      window_known = 0;
      drain(5000);

      // Lone packets: each one into an idle device, with gaps between its beats, must leave in full
      // within a bound. A packet is handed to the scheduler once every write up to its last cell is
      // done, so a write retired in the cycle after its last cell must not leave it waiting for
      // traffic that never comes.
      note("lone packets of 1 to 8 cells, each drained before the next");
      for (int n = 0; n < 64; n++) begin
        int waited;
        ingress_gap_pct = (n % 4) * 20;
        length = $urandom_range(1, 8) * 64 - $urandom_range(0, 63);
        void'(send_packet(32'(dests[n % 16]), length));
        waited = 0;
        while (beats.size() > 0 || current_beat != null || model.outstanding() > 0) begin
          @(posedge clk);
          waited++;
          if (waited > 400) begin
            fail($sformatf("lone packet %0d of %0d bytes: %0d copies still waiting 400 cycles after it was offered",
                           n, length, model.outstanding()));
            break;
          end
        end
        if (waited > 400)
          break;
      end
      ingress_gap_pct = 0;
      drain(5000);
      check_counters(0);
      check_sequences(dests);
    endtask

    task automatic run_dr1_hazard();
      int dests [$];
      int list [$];
      int unicast;
      int off;
      pick_dests(17, dests);
      unicast = dests.pop_back();
      off = dests.pop_back();
      configure({dests, unicast}, 4);
      list = dests[0:5];
      set_list(TABLE_A, 1, descriptor(list, 9'h100 | 1, 0));
      list = dests[6:11];
      set_list(TABLE_B, 1, descriptor(list, 9'h100 | 2, 0));
      list = dests[12:14];
      set_list(TABLE_B, 2, descriptor(list, 0, 1));
      credit_delay = 4;
      credit_jitter = 0;
      start_credits({dests, unicast});
      repeat (300) @(negedge clk);
      note("15-destination packets with 2-cell unicast packets written behind them");
      for (int n = 0; n < 24; n++) begin
        while (model.outstanding() > 0 || beats.size() > 0 || current_beat != null)
          @(negedge clk);
        // Fill three banks with a packet to a disabled destination, so the unicast packet's first cell
        // lands in the bank that fifteen copies of the multicast cell are reading
        void'(send_packet(32'h8000_0001, $urandom_range(1, 64)));
        void'(send_packet(32'(off), 192));
        repeat (2 * n) @(negedge clk);
        void'(send_packet(32'(unicast), 128));
      end

      // Hold the fifteen copies until their credits come back one per destination in turn,
      // so the bank is read in fifteen consecutive cycles while the unicast cell is written to it
      note("fifteen reads of one bank released together, unicast cells written meanwhile");
      for (int n = 0; n < 24; n++) begin
        while (model.outstanding() > 0 || beats.size() > 0 || current_beat != null)
          @(negedge clk);
        repeat (20) @(negedge clk);
        foreach (dests[i])
          hold[dests[i]] = 1;
        for (int k = 0; k < credit_limit; k++)
          void'(send_packet(32'h8000_0001, 64));
        while (beats.size() > 0 || current_beat != null || model.outstanding() > 0)
          @(negedge clk);
        repeat (30) @(negedge clk);
        void'(send_packet(32'h8000_0001, $urandom_range(1, 64)));
        void'(send_packet(32'(off), 192));
        repeat (40) @(negedge clk);
        fork
          begin
            repeat (n) @(negedge clk);
            void'(send_packet(32'(unicast), 128));
          end
          begin
            repeat (12) @(negedge clk);
            for (int k = 0; k < credit_limit; k++)
              foreach (dests[i])
                if (held[dests[i]] > 0) begin
                  held[dests[i]]--;
                  schedule_credit(dests[i], cycle);
                end
            foreach (dests[i])
              release_held(dests[i]);
          end
        join
        if (n % 8 == 7)
          note($sformatf("%0d releases done", n + 1));
      end

      // Fill the contexts and the descriptor buffer with copies that have no credit
      // Two packets to the group take the sixteen contexts. The buffer of eight then holds two
      // descriptors of the second packet, the unicast packet's, three of the third packet and the first
      // two of the fourth, so the fourth packet's last descriptor waits for room.
      note("contexts and descriptor buffer full, a copy-list continuation waiting for room");
      spend_credits(dests);
      void'(send_packet(32'h8000_0001, 64));
      void'(send_packet(32'h8000_0001, 64));
      void'(send_packet(32'(dests[0]), 64));
      void'(send_packet(32'h8000_0001, 64));
      void'(send_packet(32'h8000_0001, 64));
      repeat (200) @(negedge clk);
      release_in_turn(dests);
      drain(5000);

      // Fill the packet slots and the hand-over queue, then read one bank in every cycle
      // Nine one-cell packets to the group land in one bank, with three cells to the disabled destination
      // between them. Expansion stops at the second, which leaves sixteen slots taken, so the three
      // one-cell packets after them wait in the hand-over queue. The unicast packet is sent once the
      // reads have started, so its cell waits in that bank's write buffer as the queue's fourth entry.
      note("packet slots and hand-over queue full, one bank read in every cycle");
      spend_credits(dests);
      for (int n = 0; n < 9; n++) begin
        void'(send_packet(32'h8000_0001, 64));
        if (n < 8)
          void'(send_packet(32'(off), 192));
      end
      for (int n = 0; n < 3; n++)
        void'(send_packet(32'(off), 64));
      while (beats.size() > 0 || current_beat != null)
        @(negedge clk);
      repeat (100) @(negedge clk);
      release_in_turn(dests);
      repeat (4) @(negedge clk);
      void'(send_packet(32'(unicast), 64));
      drain(20000);

      // Read one bank in every cycle while a 16-cell packet writes four cells to it
      // Four one-cell packets to the group land in one bank, with three cells to the disabled destination
      // between them. The unicast cells reach that bank eight cycles apart, so its input register is empty
      // whenever one of them finds the write buffer full. Each pass moves the rotation on by one bank.
      note("one bank read in every cycle while its write buffer fills, each bank in turn");
      for (int pass = 0; pass < 4; pass++) begin
        spend_credits(dests);
        for (int n = 0; n < 4; n++) begin
          void'(send_packet(32'h8000_0001, 64));
          if (n < 3)
            void'(send_packet(32'(off), 192));
        end
        while (beats.size() > 0 || current_beat != null)
          @(negedge clk);
        repeat (100) @(negedge clk);
        release_in_turn(dests);
        repeat (4) @(negedge clk);
        void'(send_packet(32'(unicast), 1024));
        drain(5000);
        note($sformatf("pass %0d drained", pass + 1));
      end
      check_counters(0);
      check_sequences({dests, unicast});
    endtask

    // Hold the returns of the group's destinations and spend their credits
    task automatic spend_credits(input int dests[$]);
      while (model.outstanding() > 0 || beats.size() > 0 || current_beat != null)
        @(negedge clk);
      repeat (20) @(negedge clk);
      foreach (dests[i])
        hold[dests[i]] = 1;
      for (int k = 0; k < credit_limit; k++)
        void'(send_packet(32'h8000_0001, 64));
      while (model.outstanding() > 0 || beats.size() > 0 || current_beat != null)
        @(negedge clk);
      repeat (30) @(negedge clk);
    endtask

    // Return the held credits one destination at a time in turn, one in every cycle
    function void release_in_turn(int dests[$]);
      for (int k = 0; k < credit_limit; k++)
        foreach (dests[i])
          if (held[dests[i]] > 0) begin
            held[dests[i]]--;
            schedule_credit(dests[i], cycle);
          end
      foreach (dests[i])
        release_held(dests[i]);
    endfunction

    task automatic run_dr2_leak();
      int dests [$];
      int list [$];
      int dead;
      int partner;
      int cells_before;
      pick_dests(6, dests);
      configure(dests, 8);
      make_pair_groups(dests[1:5], 4, 40);
      credit_delay = 6;
      credit_jitter = 0;
      start_credits(dests);
      repeat (200) @(negedge clk);

      // Packets to a group with an empty list
      note("300 packets to an empty group");
      for (int n = 0; n < 300; n++) begin
        while (beats.size() > 30)
          @(negedge clk);
        void'(send_packet(32'h8000_0009, $urandom_range(1, 256)));
      end
      note("normal traffic after the empty group");
      traffic_kind = 1;
      max_cells = 4;
      backlog = 16;
      generating = 1;
      fork
        generate_traffic();
      join_none
      repeat (800) @(negedge clk);
      generating = 0;
      drain(10000);
      check_counters(0);

      // A destination that stops returning credit
      dead = dests[0];
      partner = dests[1];
      list = {dead, partner};
      set_list(TABLE_A, 60, descriptor(list, 0, 1));
      hold[dead] = 1;
      note($sformatf("destination %0d stops returning credit", dead));
      for (int n = 0; n < 4; n++)
        void'(send_packet(32'h8000_003C, 5 * 64));
      generating = 1;
      fork
        generate_traffic();
      join_none
      repeat (600) @(negedge clk);
      if (received[dead] != credit_limit)
        fail($sformatf("destination without credit returns received %0d cells, expected %0d", received[dead], credit_limit));
      generating = 0;
      while (beats.size() > 0 || current_beat != null)
        @(negedge clk);

      // Disable it; the rest must drain
      note($sformatf("disabling destination %0d", dead));
      set_enables({dead}, 0);
      repeat (50) @(negedge clk);
      model.disable_settled(dead);
      cells_before = model.tx_cells;
      generating = 1;
      fork
        generate_traffic();
      join_none
      repeat (600) @(negedge clk);
      generating = 0;
      if (model.tx_cells - cells_before < 300)
        fail($sformatf("only %0d cells left in 600 cycles after the dead destination was disabled", model.tx_cells - cells_before));
      drain(10000);

      // Enable it again: its next copy shows the gap of the abandoned one
      note($sformatf("enabling destination %0d again", dead));
      set_enables({dead}, 1);
      release_held(dead);
      for (int n = 0; n < 4; n++)
        void'(send_packet(32'h8000_003C, $urandom_range(1, 300)));
      drain(10000);
      check_counters(0);
      check_sequences(dests);
    endtask

    // Assert rst_n at a chosen offset from an AXI read being taken
    task automatic core_reset_during_access(input int offset, inout int slverr_count, input int dests[$], input int limit);
      int resp;
      logic [31:0] data;
      int control_resp;
      logic [31:0] control;
      int first_dest;
      logic [127:0] value;
      generating = 0;
      repeat (4) @(negedge clk);
      axi_step();
      fork
        axi_read(REG_RX_PACKETS, data, resp);
        begin
          repeat (offset + 2) @(negedge clk);
          ingress_flush = 1;
          adapter_reset = 1;
          rst_n = 0;
          model.core_reset();
          note($sformatf("core reset asserted, offset %0d", offset));
        end
      join
      if (resp == SLVERR) begin
        slverr_count++;
        if (data !== 32'h0)
          fail($sformatf("read answered SLVERR at a core reset returned %08x", data));
      end
      else if (resp != OKAY)
        fail($sformatf("read in flight at a core reset answered %0d", resp));
      note($sformatf("read in flight answered %s", resp == SLVERR ? "SLVERR" : "OKAY"));

      // Offer a beat, a credit and an access from the first cycle after the reset
      repeat (8) @(negedge clk);
      first_dest = dests[0];
      void'(send_packet(32'(first_dest), 20));
      force_credit = 1;
      force_dest = first_dest;
      axi_step();
      rst_n = 1;
      axi_now = 1;
      axi_read(REG_CONTROL, control, control_resp);
      if (control_resp != OKAY || control !== 32'h1)
        fail($sformatf("read offered at the end of the core reset answered %0d with %08x", control_resp, control));
      wait_active(1);
      note("initialization done after the core reset");
      if (force_credit)
        fail("the credit offered during initialization was not taken with eg_active high");
      expect_reg(REG_STATUS, 32'h3, 32'h7);
      reg_write(REG_STATUS, 32'h1);
      expect_reg(REG_STATUS, 32'h2, 32'h7);
      expect_reg(REG_CREDIT_LIMIT, 32'd8, 32'hFFFF_FFFF);
      expect_reg(REG_DEST_ENABLE, 32'h0, 32'hFFFF_FFFF);
      for (int w = 0; w < 8; w++)
        expect_reg(REG_DEST_ENABLE + 16'(4 * w), 32'h0, 32'hFFFF_FFFF);
      if (model.rx_packets != 1 || model.zero_copy != 1)
        fail("the beat offered at the end of the reset was not taken as one packet");
      check_counters(0);

      // Tables after initialization; templates survive
      window_known = 0;
      table_read(TABLE_A, 16, value);
      if (value[63:0] !== EMPTY_DESCRIPTOR)
        fail($sformatf("copy list A[16] reads %016x after a core reset", value[63:0]));
      table_read(TABLE_SEQUENCE, dests[1], value);
      if (value[31:0] !== 32'h0)
        fail($sformatf("sequence number of destination %0d reads %0d after a core reset", dests[1], value[31:0]));
      table_read(TABLE_TEMPLATE, dests[2], value);
      if (value !== model.template_entry[dests[2]])
        fail($sformatf("template of destination %0d changed across a core reset", dests[2]));

      // Program again; one extra credit overflows the limit
      set_credit_limit(limit);
      make_pair_groups(dests, 8, 16);
      set_enables(dests, 1);
      give_credits(first_dest, limit - 1);
      foreach (dests[i])
        if (dests[i] != first_dest)
          give_credits(dests[i], limit);
      give_credits(first_dest, 1);
      while (credit_due.size() > 0)
        @(negedge clk);
      granted[first_dest]--;
      repeat (4) @(negedge clk);
      expect_reg(REG_CREDIT_OVERFLOWS, 32'h1, 32'hFFFF_FFFF);
      generating = 1;
      fork
        generate_traffic();
      join_none
    endtask

    task automatic run_core_reset();
      int dests [$];
      int slverr_count;
      pick_dests(8, dests);
      configure(dests, 16);
      make_pair_groups(dests, 8, 16);
      credit_delay = 6;
      credit_jitter = 4;
      start_credits(dests);
      traffic_kind = 1;
      max_cells = 6;
      backlog = 16;
      generating = 1;
      fork
        generate_traffic();
      join_none
      slverr_count = 0;
      for (int offset = -2; offset <= 0; offset++) begin
        repeat (500) @(negedge clk);
        core_reset_during_access(offset, slverr_count, dests, 16);
      end
      repeat (500) @(negedge clk);
      generating = 0;
      drain(10000);
      check_counters(1);
      check_sequences(dests);
      if (slverr_count == 0)
        fail("no access in flight at a core reset was answered with SLVERR");

      // Hold it seven cycles, so it ends after the last response of a bank that took the reset and before
      // those of a bank that missed it
      reset_during_reads(dests, 16, 7);

      // Then hold it the interface's minimum of three cycles, so rst_n is high again while the last
      // responses of the banks that took the reset still reach the egress row
      reset_during_reads(dests, 16, 3);
    endtask

    // Hold rst_n low for the given cycles, waiting here as axi_reset_pulse does
    task automatic core_reset_pulse(input int length);
      generating = 0;
      ingress_flush = 1;
      adapter_reset = 1;
      rst_n = 0;
      model.core_reset();
      repeat (length) @(negedge clk);
      rst_n = 1;
      note($sformatf("core reset held for %0d cycles", length));
    endtask

    // Program a group of all eight destinations again after a core reset, returning no credit yet
    task automatic program_after_reset(input int dests[$], input int limit);
      int list [$];
      wait_active(1);
      expect_reg(REG_STATUS, 32'h3, 32'h7);
      expect_reg(REG_TBL_CTRL, 32'h0, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'h1);
      window_known = 0;
      set_credit_limit(limit);
      set_enables(dests, 1);
      list = dests[0:5];
      set_list(TABLE_A, 90, descriptor(list, 9'h100 | 90, 0));
      list = dests[6:7];
      set_list(TABLE_B, 90, descriptor(list, 0, 1));
    endtask

    // Core reset while bank 0 is read in every cycle and writes wait in its buffer
    // A core reset starts the write rotation at bank 0, so six one-cell packets to the group, with three
    // cells to a disabled destination between them, are all stored there. Their copies wait for credits that
    // then come back one per cycle, and an 8-cell packet puts two cells in bank 0's write buffer meanwhile.
    // The bank's own reset lags the merge's by two cycles, so once the rest of the core is out of reset no
    // read in flight may reach the egress and no buffered write may return its credit.
    task automatic reset_during_reads(input int dests[$], input int limit, input int length);
      int off;
      off = 0;
      while (model.in_list(dests, off))
        off++;
      note($sformatf("core reset of %0d cycles while bank 0 is read in every cycle", length));

      // Restart the rotation and store the group's packets in bank 0
      core_reset_pulse(8);
      program_after_reset(dests, limit);
      for (int n = 0; n < 6; n++) begin
        void'(send_packet(32'h8000_005A, 64));
        if (n < 5)
          void'(send_packet(32'(off), 192));
      end
      while (beats.size() > 0 || current_beat != null)
        @(negedge clk);
      repeat (100) @(negedge clk);

      // Return the credits in turn and reset in the middle of the reads
      for (int k = 0; k < limit; k++)
        foreach (dests[i])
          schedule_credit(dests[i], cycle);
      repeat (4) @(negedge clk);
      void'(send_packet(32'(dests[0]), 512));
      repeat (24) @(negedge clk);
      core_reset_pulse(length);

      // Send traffic through every bank, which stalls if bank 0 lost write credits
      program_after_reset(dests, limit);
      make_pair_groups(dests, 8, 16);
      start_credits(dests);
      generating = 1;
      fork
        generate_traffic();
      join_none
      repeat (500) @(negedge clk);
      generating = 0;
      drain(10000);
      check_counters(0);
      check_sequences(dests);
    endtask

    // Wait on the clock here, not in a called method, so the pulse is not taken for a dead store
    task automatic axi_reset_pulse(input int length);
      bench_axi_reset = 1;
      axi_rst_n = 0;
      repeat (2 * length) @(negedge clk);
      axi_rst_n = 1;
      axi_completed = 0;
      bench_axi_reset = 0;
      note("AXI reset released");
    endtask

    task automatic check_configuration(input int dests[$], input int limit);
      logic [127:0] value;
      logic [31:0] words [8];
      for (int w = 0; w < 8; w++)
        for (int i = 0; i < 32; i++)
          words[w][i] = model.enable[32 * w + i];
      expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
      expect_reg(REG_CREDIT_LIMIT, 32'(limit), 32'hFFFF_FFFF);
      for (int w = 0; w < 8; w++)
        expect_reg(REG_DEST_ENABLE + 16'(4 * w), words[w], 32'hFFFF_FFFF);
      window_known = 0;
      table_read(TABLE_TEMPLATE, dests[3], value);
      if (value !== model.template_entry[dests[3]])
        fail($sformatf("template of destination %0d changed across an AXI reset", dests[3]));
      table_read(TABLE_A, 17, value);
      if (value[63:0] !== model.list_a[17])
        fail("copy list A[17] changed across an AXI reset");
    endtask

    task automatic expect_core_reset(input bit expected, input string situation);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[0] !== expected || status[1] !== 1'b1)
        fail($sformatf("STATUS reads %08x %s, expected CORE_RESET %0d and INIT_DONE 1", status, situation, expected));
    endtask

    // Core resets that end while axi_rst_n is held low
    task automatic core_reset_within_axi_reset();
      // Core reset and initialization inside an AXI reset
      note("core reset and initialization inside an AXI reset");
      bench_axi_reset = 1;
      axi_rst_n = 0;
      repeat (10) @(negedge clk);
      core_reset_pulse(8);
      wait_active(1);
      repeat (20) @(negedge clk);
      axi_rst_n = 1;
      axi_completed = 0;
      bench_axi_reset = 0;
      note("AXI reset released after the initialization");
      expect_core_reset(1, "after a core reset inside an AXI reset");
      reg_write(REG_STATUS, 32'h1);
      expect_core_reset(0, "after CORE_RESET was cleared");
      axi_reset_pulse(5);
      expect_core_reset(0, "after an AXI reset alone with CORE_RESET cleared");

      // AXI reset from the middle of the initialization to after it
      note("AXI reset asserted during the initialization after a core reset");
      core_reset_pulse(8);
      repeat (100) @(negedge clk);
      if (eg_active)
        fail("initialization already done 100 cycles after a core reset");
      bench_axi_reset = 1;
      axi_rst_n = 0;
      wait_active(1);
      repeat (20) @(negedge clk);
      axi_rst_n = 1;
      axi_completed = 0;
      bench_axi_reset = 0;
      note("AXI reset released after the initialization");
      expect_core_reset(1, "after an AXI reset that began during the initialization and ended after it");
      axi_reset_pulse(5);
      expect_core_reset(0, "after an AXI reset alone that began with CORE_RESET 1");
      window_known = 0;
      check_counters(0);
    endtask

    task automatic run_axi_reset();
      int dests [$];
      int d;
      int resp;
      logic [31:0] data;
      logic [31:0] status;
      int status_resp;
      logic [31:0] written;

      // Power-up with the AXI reset held through the core's initialization
      power_up(450);

      pick_dests(8, dests);
      configure(dests, 16);
      make_pair_groups(dests, 8, 16);
      credit_delay = 6;
      credit_jitter = 0;
      start_credits(dests);
      traffic_kind = 1;
      max_cells = 6;
      backlog = 16;
      generating = 1;
      fork
        generate_traffic();
      join_none
      repeat (400) @(negedge clk);

      // Odd number of completed accesses, the last a sequence-number write
      d = dests[2];
      written = $urandom;
      window_set(d, {96'h0, written}, 1);
      if (axi_completed % 2 == 1)
        expect_reg(REG_ID, 32'h5345_4701, 32'hFFFF_FFFF);
      model.sequence_write_begin(d, written);
      reg_write(REG_TBL_CTRL, 32'h103);
      note($sformatf("AXI reset after %0d completed accesses, the last a sequence-number write", axi_completed));
      axi_reset_pulse(5);
      axi_now = 1;
      axi_read(REG_STATUS, status, status_resp);
      if (status_resp != OKAY || status[1:0] !== 2'b10)
        fail($sformatf("STATUS after an AXI reset alone reads %08x (answer %0d), expected CORE_RESET 0 and INIT_DONE 1", status, status_resp));
      wait_table(0, axi_cycle, 100);
      repeat (20) @(negedge clk);
      model.sequence_write_end(d);
      check_configuration(dests, 16);
      repeat (400) @(negedge clk);

      // A read in flight across an AXI reset
      note("AXI reset with a read in flight");
      axi_step();
      fork
        axi_read(REG_ID, data, resp);
        begin
          while (axi_arvalid !== 1'b1 || !axi_arready)
            axi_step();
          axi_step();
          bench_axi_reset = 1;
          axi_rst_n = 0;
        end
      join
      if (resp != ABORTED && (resp != OKAY || data !== 32'h5345_4701))
        fail($sformatf("the read in flight across an AXI reset answered %0d with %08x", resp, data));
      repeat (3) axi_step();
      axi_rst_n = 1;
      axi_completed = 0;
      bench_axi_reset = 0;
      axi_now = 1;
      axi_read(REG_CREDIT_LIMIT, data, resp);
      if (resp != OKAY || data !== 32'd16)
        fail($sformatf("read after an aborted read answered %0d with %08x, expected CREDIT_LIMIT 16", resp, data));

      // Reset pin falls as the read is offered, and one cycle before, so the answer meets the reset
      for (int lead = 0; lead <= 1; lead++) begin
        axi_step();
        bench_axi_reset = 1;
        axi_rst_n = 0;
        repeat (lead) axi_step();
        axi_now = 1;
        axi_read(REG_ID, data, resp);
        note($sformatf("read offered %0d cycles into an AXI reset answered %0d", lead, resp));
        repeat (4) axi_step();
        axi_rst_n = 1;
        axi_completed = 0;
        bench_axi_reset = 0;
        axi_now = 1;
        axi_read(REG_CONTROL, data, resp);
        if (resp != OKAY || data !== 32'h1)
          fail($sformatf("read after an aborted read answered %0d with %08x, expected CONTROL 1", resp, data));
      end
      check_configuration(dests, 16);
      expect_core_reset(0, "after AXI resets alone with CORE_RESET cleared");
      repeat (300) @(negedge clk);
      generating = 0;
      drain(10000);
      check_counters(0);
      check_sequences(dests);

      core_reset_within_axi_reset();
    endtask

    // Wait until no packet may still take either copy list
    task automatic wait_resolved();
      int waited;
      bit open;
      waited = 0;
      forever begin
        open = 0;
        foreach (model.packets[i])
          if (model.packets[i].ambiguous && model.packets[i].resolved < 0)
            open = 1;
        if (!open)
          break;
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail("packets still undecided between two copy lists");
          break;
        end
      end
    endtask

    task automatic run_table_writes();
      int dests [$];
      int list [$];
      int versions [256];
      int d;
      int flip;
      logic [31:0] written;
      logic [127:0] value;
      pick_dests(8, dests);
      configure(dests, 32);
      list = dests[0:2];
      set_list(TABLE_A, 30, descriptor(list, 0, 1));
      list = {dests[6], dests[7], dests[0]};
      set_list(TABLE_A, 31, descriptor(list, 0, 1));
      list = {dests[1], dests[3], dests[6]};
      set_list(TABLE_A, 32, descriptor(list, 0, 1));
      groups = {30, 31, 32};
      unicast_dests.delete();
      credit_delay = 8;
      credit_jitter = 0;
      start_credits(dests);
      foreach (versions[i])
        versions[i] = 0;
      repeat (300) @(negedge clk);
      traffic_kind = 1;
      max_cells = 4;
      backlog = 16;
      generating = 1;
      fork
        generate_traffic();
      join_none
      repeat (400) @(negedge clk);
      note("table writes at full copy backlog");
      flip = 0;
      for (int n = 0; n < 15; n++) begin
        d = dests[$urandom_range(0, 7)];
        case (n % 3)
          0: begin
            versions[d]++;
            model.template_write_begin(d, template_value(d, versions[d]));
            table_write(TABLE_TEMPLATE, d, template_value(d, versions[d]));
            repeat (20) @(negedge clk);
            model.template_write_end(d);
          end
          1: begin
            written = $urandom;
            model.sequence_write_begin(d, written);
            table_write(TABLE_SEQUENCE, d, {96'h0, written});
            repeat (20) @(negedge clk);
            model.sequence_write_end(d);
          end
          default: begin
            wait_resolved();
            flip = 1 - flip;
            list = flip ? dests[3:5] : dests[0:2];
            model.list_write_begin(TABLE_A, 30, descriptor(list, 0, 1));
            table_write(TABLE_A, 30, {64'h0, descriptor(list, 0, 1)});
            model.list_write_end();
            table_read(TABLE_TEMPLATE, dests[n % 8], value);
            if (value !== model.template_entry[dests[n % 8]] && !model.template_pending[dests[n % 8]])
              fail($sformatf("template of destination %0d reads back wrong during traffic", dests[n % 8]));
          end
        endcase
        repeat ($urandom_range(20, 120)) @(negedge clk);
      end
      generating = 0;
      drain(10000);
      wait_resolved();
      note($sformatf("changes seen in traffic: %0d packets on an old list, %0d on a new one, %0d template and %0d sequence-number switches",
                     model.took_old_list, model.took_new_list, model.template_switches, model.sequence_switches));
      check_counters(0);
      check_sequences(dests);
    endtask

    // Wait for a number of cells to leave, then drain
    task automatic expect_cells(input string what, input int cells_before, input int expected, input int limit);
      int waited;
      waited = 0;
      while (model.tx_cells - cells_before < expected && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (model.tx_cells - cells_before != expected)
        fail($sformatf("%s: %0d of %0d cells left within %0d cycles", what, model.tx_cells - cells_before, expected, limit));
      drain(limit);
    endtask

    // Two copies of three-block packets to one destination with a deep credit level
    // Each copy issues a cell in every cycle, and the next packet's copies take lower contexts,
    // whose first link reads go ahead of the next link of the copy that is issuing.
    task automatic twice_across_blocks();
      int list [$];
      int cells_before;
      note("three 768-byte packets back to back to destination 40 listed twice, credit limit 63");
      set_credit_limit(63);
      set_template(40, 0);
      set_enables({40}, 1);
      list = {40, 40};
      set_list(TABLE_A, 1, descriptor(list, 0, 1));
      credit_delay = 4;
      credit_jitter = 0;
      give_credits(40, 63);
      cells_before = model.tx_cells;
      for (int n = 0; n < 3; n++)
        void'(send_packet(32'h8000_0001, 768));
      expect_cells("two copies of three 768-byte packets to destination 40", cells_before, 72, 2000);
      check_counters(0);
      set_enables({40}, 0);
    endtask

    task automatic run_hot_bank();
      int dests [$];
      int pair_dests [$];
      int list [$];
      int twice;
      int taken;
      int waited;
      twice_across_blocks();

      // Leave out destination 40, which keeps more credits than the limit set next
      do
        pick_dests(8, dests);
      while (model.in_list(dests, 40));
      configure(dests, 8);
      list = dests[0:5];
      set_list(TABLE_A, 70, descriptor(list, 0, 1));
      list = {dests[6], dests[0]};
      set_list(TABLE_A, 71, descriptor(list, 0, 1));
      credit_delay = 4;
      credit_jitter = 8;
      start_credits(dests);
      repeat (300) @(negedge clk);

      // Six reads of one cell, one bank, per packet
      note("one-cell packets to six destinations, two of them starved");
      hold[dests[1]] = 1;
      hold[dests[2]] = 1;
      for (int n = 0; n < 60; n++) begin
        void'(send_packet(32'h8000_0046, $urandom_range(1, 64)));
        if (n % 4 == 0)
          void'(send_packet(32'(dests[7]), $urandom_range(65, 256)));
      end
      repeat (800) @(negedge clk);
      if (received[dests[1]] != credit_limit || received[dests[2]] != credit_limit)
        fail($sformatf("starved destinations received %0d and %0d cells, expected %0d each", received[dests[1]], received[dests[2]], credit_limit));
      note("releasing starved destinations");
      release_held(dests[1]);
      release_held(dests[2]);
      while (beats.size() > 0)
        @(negedge clk);

      // Bursts of unicast cells to one destination while it is starved
      note("unicast bursts to a starved destination");
      hold[dests[6]] = 1;
      for (int n = 0; n < 20; n++) begin
        void'(send_packet(32'(dests[6]), 64 * $urandom_range(1, 3)));
        void'(send_packet(32'h8000_0047, $urandom_range(1, 128)));
      end
      repeat (600) @(negedge clk);
      release_held(dests[6]);
      drain(15000);

      // Long packets to six destinations, the first five starved
      // The copies of a packet take free contexts in list order and each reads its first link at once.
      // The last copy alone has credit and issues a cell in every cycle, while the five lower
      // contexts take the link-read port ahead of it.
      note("packets of 21, 34 and 34 cells to six destinations, five of them starved, then two unicast packets");
      for (int i = 0; i < 5; i++) begin
        hold[dests[i]] = 1;
        void'(send_packet(32'(dests[i]), 64 * credit_limit));
      end
      repeat (40 * credit_limit + 200) @(negedge clk);
      taken = received[dests[5]];
      void'(send_packet(32'h8000_0046, 21 * 64));
      void'(send_packet(32'h8000_0046, 34 * 64));
      void'(send_packet(32'h8000_0046, 34 * 64));
      void'(send_packet(32'(dests[6]), 4 * 64));
      void'(send_packet(32'(dests[7]), 4 * 64));
      waited = 0;
      while (received[dests[5]] - taken < 89 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (received[dests[5]] - taken != 89)
        fail($sformatf("destination %0d, the one of six with credit, took %0d of its 89 cells within 3000 cycles",
                       dests[5], received[dests[5]] - taken));
      note("releasing starved destinations");
      for (int i = 0; i < 5; i++)
        release_held(dests[i]);
      drain(6000);

      // Fill every block behind one starved destination, so the allocator runs dry
      note("9216-byte packets to a starved destination until no block is free");
      hold[dests[3]] = 1;
      for (int n = 0; n < 8; n++)
        void'(send_packet(32'(dests[3]), 9216));
      repeat (2800) @(negedge clk);
      begin
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        if (status[24:16] != 9'd0)
          fail($sformatf("FREE_BLOCKS reads %0d with the buffer full, expected 0", status[24:16]));
      end
      note("releasing the starved destination");
      release_held(dests[3]);
      drain(15000);
      check_credit_levels(dests);

      // Destinations that share a row or a column of the scheduler's count array, with their credits
      // arriving one at a time while they are idle, so the array itself is read and written
      // Two destinations of one column in rows 0 and 1, and the first two of a later row, none used so far
      for (int k = 1; k < 16 && pair_dests.size() == 0; k++)
        if (!model.in_list(dests, k) && !model.in_list(dests, 16 + k)) begin
          pair_dests.push_back(k);
          pair_dests.push_back(16 + k);
        end
      for (int r = 3; r < 16 && pair_dests.size() == 2; r++)
        if (!model.in_list(dests, 16 * r) && !model.in_list(dests, 16 * r + 1)) begin
          pair_dests.push_back(16 * r);
          pair_dests.push_back(16 * r + 1);
        end
      if (pair_dests.size() != 4)
        fail("no unused destinations for the count-array check");
      note($sformatf("credits to destinations %0d, %0d, %0d and %0d one at a time, then short copies to each",
                     pair_dests[0], pair_dests[1], pair_dests[2], pair_dests[3]));
      configure(pair_dests, credit_limit);
      for (int n = 0; n < credit_limit; n++)
        foreach (pair_dests[i])
          schedule_credit(pair_dests[i], cycle + 5 * (4 * n + i) + 1);
      repeat (20 * credit_limit + 50) @(negedge clk);
      for (int n = 0; n < 6; n++)
        foreach (pair_dests[i]) begin
          void'(send_packet(32'(pair_dests[i]), 64 * $urandom_range(1, 3)));
          repeat (12) @(negedge clk);
        end
      drain(15000);
      check_credit_levels(pair_dests);

      // Take a destination listed twice down to its last credit
      // Its level is made odd first. The second copy of each packet is created in the cycle that the
      // first one issues, so the last packet's second copy starts from the count of zero that the first left.
      twice = dests[4];
      list = {twice, twice};
      set_list(TABLE_A, 72, descriptor(list, 0, 1));
      note($sformatf("one-cell packets to destination %0d listed twice, down to its last credit", twice));
      hold[twice] = 1;
      taken = received[twice];
      if (credit_limit % 2 == 0)
        void'(send_packet(32'(twice), 64));
      for (int n = 0; n <= credit_limit / 2; n++) begin
        repeat (40) @(negedge clk);
        void'(send_packet(32'h8000_0048, $urandom_range(1, 64)));
      end
      repeat (200) @(negedge clk);
      if (received[twice] - taken != credit_limit)
        fail($sformatf("destination %0d listed twice took %0d cells with its returns held, expected its limit of %0d",
                       twice, received[twice] - taken, credit_limit));
      release_held(twice);
      drain(5000);
      check_counters(0);
      check_sequences(dests);
    endtask

    // Every entry of the scheduler's count array, read and written while its destination is idle
    task automatic run_credit_array();
      int all [$];
      int batch [$];
      for (int d = 0; d < 256; d++)
        all.push_back(d);
      configure(all, 2);
      credit_delay = 6;
      credit_jitter = 0;
      note("two credits to every destination, one at a time while all are idle");
      for (int n = 0; n < 2; n++)
        for (int d = 0; d < 256; d++)
          schedule_credit(d, cycle + 3 * (256 * n + d) + 1);
      repeat (3 * 512 + 100) @(negedge clk);
      note("one cell to every destination");
      for (int d = 0; d < 256; d++) begin
        void'(send_packet(32'(d), 64));
        repeat (4) @(negedge clk);
      end
      drain(20000);
      note("credit level of every destination, eight at a time");
      for (int first = 0; first < 256; first += 8) begin
        batch.delete();
        for (int d = first; d < first + 8; d++)
          batch.push_back(d);
        check_credit_levels(batch);
      end
      check_counters(0);
    endtask

    // Neighbours in one sequence-number word with interleaved writes
    task automatic run_seq_bypass();
      int dests [$];
      int list [$];
      int d;
      logic [31:0] written;
      dests = {20, 21, 22, 23, 41};
      configure(dests, 32);
      list = {20, 21};
      set_list(TABLE_A, 50, descriptor(list, 0, 1));
      list = {21, 20};
      set_list(TABLE_A, 51, descriptor(list, 0, 1));
      list = {20, 21, 22, 23};
      set_list(TABLE_A, 52, descriptor(list, 0, 1));
      groups = {50, 51, 52};
      unicast_dests = {21, 41};
      credit_delay = 4;
      credit_jitter = 0;
      start_credits(dests);
      repeat (200) @(negedge clk);
      traffic_kind = 0;
      min_cells = 1;
      max_cells = 1;
      backlog = 16;
      generating = 1;
      fork
        generate_traffic();
      join_none
      note("back-to-back cells to neighbouring destinations with sequence-number writes");
      for (int n = 0; n < 12; n++) begin
        repeat ($urandom_range(30, 150)) @(negedge clk);
        d = dests[n % 4];
        written = (n % 2 == 0) ? $urandom : 32'hFFFF_FFFE + 32'(n % 3);
        model.sequence_write_begin(d, written);
        table_write(TABLE_SEQUENCE, d, {96'h0, written});
        repeat (20) @(negedge clk);
        model.sequence_write_end(d);
      end
      generating = 0;
      drain(10000);
      note($sformatf("%0d sequence-number switches seen in traffic", model.sequence_switches));
      check_counters(0);
      check_sequences(dests);
    endtask

    task automatic agent();
      seg_access request;
      forever begin
        if (axi_queue.size() == 0)
          @(axi_kick);
        if (axi_queue.size() == 0)
          continue;
        request = axi_queue[0];
        axi_now = request.now;
        if (request.both)
          fork
            begin
              axi_do_write(request.addr, request.data, request.strb, request.resp);
              request.write_done = cycle;
            end
            begin
              axi_do_read(request.read_addr, request.rdata, request.read_resp);
              request.read_done = cycle;
            end
          join
        else if (request.write)
          axi_do_write(request.addr, request.data, request.strb, request.resp);
        else
          axi_do_read(request.addr, request.rdata, request.resp);
        request.done = 1;
        void'(axi_queue.pop_front());
      end
    endtask

  endclass

  seg_software sw;

  initial begin
    int seed;
    model = new();
    cycle = 0;
    axi_cycle = 0;
    armed = 0;
    measuring = 0;
    generating = 0;
    ingress_flush = 0;
    ingress_gap_pct = 0;
    current_beat = null;
    beats_taken = 0;
    window_beats = 0;
    window_cells = 0;
    adapter_reset = 1;
    adapter_live = 0;
    adapter_wait_low = 1;
    force_credit = 0;
    force_dest = 0;
    credit_delay = 8;
    credit_jitter = 0;
    credit_limit = 8;
    low_cycles = 0;
    last_cell_cycle = 0;
    core_reset_cycles = 0;
    axi_reset_cycles = 0;
    rst_rise_cycle = -1;
    init_checked = 0;
    axi_completed = 0;
    bench_axi_reset = 0;
    axi_now = 0;
    last_ar_cycle = 0;
    window_known = 0;
    table_waits = 0;
    table_worst = 0;
    for (int d = 0; d < 256; d++) begin
      hold[d] = 0;
      held[d] = 0;
      granted[d] = 0;
      received[d] = 0;
    end
    in_valid = 0;
    in_data = '0;
    in_sop = 0;
    in_eop = 0;
    in_empty = '0;
    in_tag = '0;
    eg_credit_valid = 0;
    eg_credit_dest = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_n = 0;
    axi_rst_n = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    template_pad = 16'($urandom);
    template_low = 24'($urandom);
    template_salt = 8'($urandom);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk period %0.5f ns", test_name, period_ns);
    if (!crc_self_test())
      fail("CRC functions of the testbench fail their check values");
    cycle_limit = 60000;
    sw = new();
    fork
      sw.agent();
    join_none
    sw.power_up(0);
    case (test_name)
      "workload": sw.run_sustained(0);
      "cells64": sw.run_sustained(1);
      "long_packets": sw.run_sustained(2);
      "unicast_mix": sw.run_unicast_mix();
      "dr1_hazard": sw.run_dr1_hazard();
      "dr2_leak": sw.run_dr2_leak();
      "core_reset": sw.run_core_reset();
      "axi_reset": sw.run_axi_reset();
      "table_writes": sw.run_table_writes();
      "hot_bank": sw.run_hot_bank();
      "seq_bypass": sw.run_seq_bypass();
      "credit_array": sw.run_credit_array();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function void finish_run();
    note($sformatf("run %s ended, %0d cells checked, worst table access %0d axi_clk cycles", test_name, model.tx_cells, table_worst));
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", model.first_error);
    $finish;
  endfunction

  // Watchdog, and stop early once errors pile up
  always @(negedge clk) begin
    if (cycle > cycle_limit && cycle_limit > 0) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (model != null && model.errors >= 20)
      finish_run();
  end

endmodule
