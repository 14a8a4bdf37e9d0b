// Bank partition unit testbench

module seg_bank_tb;
  import seg_pkg::*;

  parameter int WRITE_BUFFER_DEPTH = 2;

  localparam int CREDITS = WRITE_BUFFER_DEPTH + 1;
  localparam int READ_LATENCY = 5;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct packed {
    logic [7:0]   addr;
    logic [511:0] data;
    logic [31:0]  crc;
    logic [6:0]   bytes;
    logic         last;
  } cell_t;

  typedef struct packed {
    int    due;
    cell_t entry;
    logic  error;
  } response_t;

  typedef struct packed {
    int         cycle;
    logic [7:0] addr;
  } read_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         wr_valid = 1'b0;
  logic [7:0]   wr_addr = '0;
  logic [511:0] wr_data = '0;
  logic [31:0]  wr_crc = '0;
  logic [6:0]   wr_bytes = '0;
  logic         wr_last = 1'b0;
  logic         wr_done;
  logic         rd_valid = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [31:0]  rsp_crc;
  logic [6:0]   rsp_bytes;
  logic         rsp_last;
  logic         rsp_error;
  logic         rd_hazard;

  seg_bank #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_crc    (wr_crc),
    .wr_bytes  (wr_bytes),
    .wr_last   (wr_last),
    .wr_done   (wr_done),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_crc   (rsp_crc),
    .rsp_bytes (rsp_bytes),
    .rsp_last  (rsp_last),
    .rsp_error (rsp_error),
    .rd_hazard (rd_hazard)
  );

  always #0.5 clk = ~clk;

  // Scoreboard
  cell_t     shadow [256];
  cell_t     pending [$];
  read_t     reads [$];
  response_t responses [$];
  int        hazard_due [$];

  int  cycle = 0;
  int  failures = 0;
  int  launched = 0;
  int  done_count = 0;
  int  read_count = 0;
  int  response_count = 0;
  int  error_count = 0;
  int  hazard_count = 0;
  bit  overrun = 1'b0;
  bit  read_issued [int];
  int  bank_pending [int];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("cycle %0d: FAIL %s", cycle, message);
    end
  endfunction

  function automatic cell_t random_cell(input logic [7:0] addr, input bit corrupt);
    cell_t entry;
    int flip;
    entry.addr = addr;
    for (int w = 0; w < 16; w++) begin
      entry.data[32*w +: 32] = $urandom;
    end
    entry.bytes = 7'(1 + $urandom_range(63));
    entry.last = 1'($urandom_range(1));
    for (int k = 64; k > int'(entry.bytes); k--) begin
      entry.data[8*(k-1) +: 8] = 8'h00;
    end
    entry.crc = crc32_cell(entry.data);
    if (corrupt) begin
      flip = $urandom_range(31);
      entry.crc[flip] = ~entry.crc[flip];
    end
    return entry;
  endfunction

  // Check the outputs of the current cycle
  function automatic void observe();
    logic expected_done;
    logic expected_hazard;
    bit   found;
    response_t response;

    expected_done = !read_issued.exists(cycle - 2) && bank_pending.exists(cycle - 1) && bank_pending[cycle - 1] > 0;
    if (wr_done !== expected_done) begin
      fail($sformatf("wr_done %b, expected %b", wr_done, expected_done));
    end
    if (wr_done === 1'b1) begin
      if (pending.size() == 0) begin
        fail("wr_done with no write outstanding");
      end else begin
        cell_t entry;
        entry = pending.pop_front();
        shadow[entry.addr] = entry;
        done_count++;
      end
    end

    while (reads.size() > 0 && reads[0].cycle == cycle - 1) begin
      read_t read;
      read = reads.pop_front();
      response.due = read.cycle + READ_LATENCY;
      response.entry = shadow[read.addr];
      response.error = crc32_cell(response.entry.data) != response.entry.crc;
      responses.push_back(response);
      found = 1'b0;
      foreach (pending[i]) begin
        if (pending[i].addr == read.addr) begin
          found = 1'b1;
        end
      end
      if (found) begin
        hazard_due.push_back(cycle + 1);
      end
    end

    if (responses.size() > 0 && responses[0].due == cycle) begin
      response = responses.pop_front();
      response_count++;
      if (rsp_valid !== 1'b1) begin
        fail("rsp_valid low when a response was due");
      end else if (rsp_data !== response.entry.data || rsp_crc !== response.entry.crc ||
                   rsp_bytes !== response.entry.bytes || rsp_last !== response.entry.last) begin
        fail($sformatf("response for address %0d differs from the stored cell", response.entry.addr));
      end else if (rsp_error !== response.error) begin
        fail($sformatf("rsp_error %b, expected %b", rsp_error, response.error));
      end
      if (rsp_error === 1'b1) begin
        error_count++;
      end
    end else if (rsp_valid !== 1'b0 || rsp_data !== '0 || rsp_crc !== '0 ||
                 rsp_bytes !== '0 || rsp_last !== 1'b0 || rsp_error !== 1'b0) begin
      fail("response outputs not zero with no response due");
    end

    expected_hazard = hazard_due.size() > 0 && hazard_due[0] == cycle;
    if (expected_hazard) begin
      void'(hazard_due.pop_front());
    end
    if (rd_hazard !== expected_hazard) begin
      fail($sformatf("rd_hazard %b, expected %b", rd_hazard, expected_hazard));
    end
    if (rd_hazard === 1'b1) begin
      hazard_count++;
    end

    if (scan_out !== 8'h00) begin
      fail("scan_out not zero");
    end
  endfunction

  // Run one cycle with the given requests
  task automatic step(input bit want_read, input logic [7:0] read_addr,
                      input bit want_write, input cell_t entry, output bit wrote);
    cell_t junk;
    @(negedge clk);
    cycle++;
    observe();

    bank_pending[cycle] = pending.size();
    rd_valid = want_read;
    rd_addr = want_read ? read_addr : 8'($urandom);
    if (want_read) begin
      read_t read;
      read.cycle = cycle;
      read.addr = read_addr;
      reads.push_back(read);
      read_issued[cycle] = 1'b1;
      read_count++;
    end

    wrote = want_write && (overrun || launched - done_count < CREDITS);
    junk = random_cell(8'($urandom), 1'b1);
    wr_valid = wrote;
    wr_addr = wrote ? entry.addr : junk.addr;
    wr_data = wrote ? entry.data : junk.data;
    wr_crc = wrote ? entry.crc : junk.crc;
    wr_bytes = wrote ? entry.bytes : junk.bytes;
    wr_last = wrote ? entry.last : junk.last;
    if (wrote) begin
      pending.push_back(entry);
      launched++;
    end
  endtask

  task automatic idle(input int cycles);
    bit wrote;
    cell_t entry;
    entry = '0;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 8'h00, 1'b0, entry, wrote);
    end
  endtask

  // Write one entry, waiting for a credit
  task automatic write_cell(input cell_t entry);
    bit wrote;
    wrote = 1'b0;
    while (!wrote) begin
      step(1'b0, 8'h00, 1'b1, entry, wrote);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((pending.size() > 0 || responses.size() > 0 || hazard_due.size() > 0) && waited < 50) begin
      idle(1);
      waited++;
    end
    idle(2);
    if (pending.size() > 0) begin
      fail($sformatf("%0d writes never landed", pending.size()));
    end
    if (responses.size() > 0) begin
      fail($sformatf("%0d responses never arrived", responses.size()));
    end
  endtask

  function automatic void report(input string phase);
    $display("cycle %0d: %s done, writes %0d/%0d, reads %0d, responses %0d, crc errors %0d, hazards %0d, failures %0d",
             cycle, phase, done_count, launched, read_count, response_count, error_count, hazard_count, failures);
  endfunction

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit    wrote;
    cell_t entry;
    int    errors_before;
    int    hazards_before;
    logic [7:0] pool [8];

    overrun = $test$plusargs("overrun");
    $display("seg_bank unit bench, WRITE_BUFFER_DEPTH %0d", WRITE_BUFFER_DEPTH);

    // Hold reset
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // Fill every address
    for (int a = 0; a < 256; a++) begin
      write_cell(random_cell(8'(a), 1'b0));
    end
    drain();
    if (done_count != 256) begin
      fail($sformatf("wr_done count %0d after filling 256 cells", done_count));
    end
    report("fill");

    if (overrun) begin
      // Ignore credits while reads hold the SRAMs
      for (int i = 0; i < 16; i++) begin
        step(1'b1, 8'(i), 1'b1, random_cell(8'(i + 100), 1'b0), wrote);
      end
      idle(20);
      $display("write overrun was not flagged");
      $display("BENCH FAIL");
      $finish;
    end

    // Read back, first every cycle, then with gaps
    for (int a = 0; a < 256; a++) begin
      step(1'b1, 8'(a), 1'b0, entry, wrote);
    end
    for (int a = 0; a < 64; a++) begin
      step(1'b1, 8'($urandom), 1'b0, entry, wrote);
      idle($urandom_range(3));
    end
    drain();
    if (error_count != 0) begin
      fail("rsp_error on cells written with a good CRC");
    end
    report("readback");

    // Store cells with a wrong CRC and read them
    errors_before = error_count;
    for (int a = 200; a < 204; a++) begin
      write_cell(random_cell(8'(a), 1'b1));
    end
    idle(3);
    for (int a = 200; a < 206; a++) begin
      step(1'b1, 8'(a), 1'b0, entry, wrote);
    end
    drain();
    if (error_count - errors_before != 4) begin
      fail($sformatf("%0d CRC errors seen, expected 4", error_count - errors_before));
    end
    report("crc error");

    // Keep writes buffered behind reads and read a buffered address
    hazards_before = hazard_count;
    for (int i = 0; i < CREDITS; i++) begin
      step(1'b1, 8'(10 + i), 1'b1, random_cell(8'(20 + i), 1'b0), wrote);
      if (!wrote) begin
        fail("write credit refused while the bank was empty");
      end
    end
    for (int i = 0; i < 20; i++) begin
      step(1'b1, 8'(20 + i % CREDITS), 1'b0, entry, wrote);
    end
    if (pending.size() != CREDITS) begin
      fail($sformatf("%0d writes buffered behind reads, expected %0d", pending.size(), CREDITS));
    end
    drain();
    if (hazard_count - hazards_before < 20) begin
      fail($sformatf("%0d hazards flagged, expected at least 20", hazard_count - hazards_before));
    end
    for (int i = 0; i < CREDITS; i++) begin
      step(1'b1, 8'(20 + i), 1'b0, entry, wrote);
    end
    drain();
    report("hazard");

    // Mix reads and writes on a few addresses
    for (int i = 0; i < 8; i++) begin
      pool[i] = 8'($urandom);
    end
    for (int burst = 0; burst < 200; burst++) begin
      int read_percent;
      read_percent = (burst % 4 == 0) ? 100 : $urandom_range(100);
      for (int i = 0; i < 20; i++) begin
        bit want_read;
        bit want_write;
        want_read = $urandom_range(99) < read_percent;
        want_write = $urandom_range(1) == 1;
        entry = random_cell(pool[$urandom_range(7)], $urandom_range(19) == 0);
        step(want_read, pool[$urandom_range(7)], want_write, entry, wrote);
      end
    end
    drain();
    report("random");

    if (done_count != launched) begin
      fail($sformatf("wr_done count %0d, writes launched %0d", done_count, launched));
    end
    if (hazard_count == 0 || error_count == 0) begin
      fail("no hazard or no CRC error was seen");
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
