// AXI4-Lite slave engine

module seg_axi_engine (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_rst,
  input  logic        core_active,

  // AXI4-Lite slave port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // Address bits 1:0 and the protection types are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Request to the core
  output logic        req_toggle,
  output logic        req_pending,
  output logic        req_write,
  output logic [13:0] req_word,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,

  // Answer from the core
  input  logic        rsp_toggle,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,

  output logic        core_reset_flag
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [13:0] STATUS_WORD = 14'h0002;

  logic write_ready;
  logic read_ready;
  logic rsp_seen;

  // Gate the readies with the registered reset state of both domains
  logic core_active_axi;
  logic enable;

  // Sample core_active on axi_clk, so that a core reset that starts in the middle of an
  // axi_clk cycle moves the readies only at the next axi_clk edge, with a full cycle to the pins
  always_ff @(posedge axi_clk) begin
    core_active_axi <= core_active;
  end

  assign enable = !axi_rst && core_active_axi;

  // Hold both response valids low once the AXI reset is registered
  // An answer can arrive on the edge that registers the reset; the valid register is cleared
  // one edge later, so the port is gated as the readies are.
  logic bvalid_q;
  logic rvalid_q;

  assign axi_bvalid = bvalid_q && !axi_rst;
  assign axi_rvalid = rvalid_q && !axi_rst;
  assign axi_awready = write_ready && enable;
  assign axi_wready = write_ready && enable;
  assign axi_arready = read_ready && enable;

  // Offer a ready for one cycle once both write channels, or the read channel, are valid
  logic idle;
  logic write_offered;
  logic write_fire;
  logic read_fire;

  assign idle = !req_pending && !bvalid_q && !rvalid_q && !write_ready && !read_ready;
  assign write_offered = axi_awvalid && axi_wvalid;
  assign write_fire = axi_awready && axi_awvalid && axi_wvalid;
  assign read_fire = axi_arready && axi_arvalid;

  // Watch the core answer and the core reset
  logic core_lost;
  logic core_answer;

  assign core_lost = req_pending && (core_rst || !core_active);
  assign core_answer = req_pending && (rsp_toggle != rsp_seen);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      req_pending <= 1'b0;
      req_toggle <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end
    else begin
      write_ready <= idle && enable && write_offered;
      read_ready <= idle && enable && !write_offered && axi_arvalid;

      if (write_fire || read_fire) begin
        req_pending <= 1'b1;
        req_toggle <= !req_toggle;
      end
      else if (core_lost || core_answer) begin
        req_pending <= 1'b0;
      end

      if ((core_lost || core_answer) && req_write) begin
        bvalid_q <= 1'b1;
      end
      else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end

      if ((core_lost || core_answer) && !req_write) begin
        rvalid_q <= 1'b1;
      end
      else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Follow the answer toggle while nothing is pending, so a late answer to an aborted request is dropped
  always_ff @(posedge axi_clk) begin
    if (axi_rst || !req_pending || core_lost || core_answer) begin
      rsp_seen <= rsp_toggle;
    end
  end

  // Capture the request
  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      req_write <= 1'b1;
      req_word <= axi_awaddr[15:2];
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end
    else if (read_fire) begin
      req_write <= 1'b0;
      req_word <= axi_araddr[15:2];
    end
  end

  // Load the response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end
    else if (core_lost) begin
      axi_bresp <= RESP_SLVERR;
      axi_rresp <= RESP_SLVERR;
      axi_rdata <= 32'd0;
    end
    else if (core_answer) begin
      axi_bresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
      axi_rresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= rsp_rdata;
    end
  end

  // Keep STATUS.CORE_RESET, set through reset and initialization of the core, cleared by writing 1
  // An AXI reset clears it only in its first cycle, so a core reset that ends
  // while the AXI reset is still held stays recorded.
  logic status_clear;
  logic axi_rst_seen;
  logic axi_rst_start;

  assign status_clear = write_fire && axi_awaddr[15:2] == STATUS_WORD && axi_wstrb[0] && axi_wdata[0];
  assign axi_rst_start = axi_rst && !axi_rst_seen;

  always_ff @(posedge axi_clk) begin
    axi_rst_seen <= axi_rst;
  end

  always_ff @(posedge axi_clk) begin
    if (core_rst || !core_active) begin
      core_reset_flag <= 1'b1;
    end
    else if (axi_rst_start || status_clear) begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
