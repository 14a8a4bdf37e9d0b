// Ingress port and cell assembly

module seg_ingress
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic accept,

  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,
  input  logic in_sop,
  input  logic in_eop,
  input  logic [4:0] in_empty,
  input  logic [31:0] in_tag,

  output logic cell_valid,
  input  logic cell_ready,
  output logic [511:0] cell_data,
  output logic [6:0] cell_bytes,
  output logic cell_first,
  output logic cell_last,
  output logic cell_abort,
  output logic [31:0] cell_tag,
  output logic runt_beat
);

  localparam int BEAT_BITS = 256 + 1 + 1 + 5 + 32;

  // Port registers
  logic port_valid;
  logic ready_q;
  logic [BEAT_BITS-1:0] port_beat;

  // Register the accept enable beside the port, so in_ready comes from two local registers
  logic accept_q;

  always_ff @(posedge clk) begin
    accept_q <= accept;
  end

  assign in_ready = ready_q & accept_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= {in_tag, in_empty, in_eop, in_sop, in_data};
  end

  // Skid buffer. Every port beat is written at the write pointer, so the data registers never wait for the
  // assembly decision, and a beat that the assembly takes straight from the port register is not counted.
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [BEAT_BITS-1:0] skid_entry [2];
  logic skid_write_pointer;
  logic skid_read_pointer;
  logic skid_store;
  logic skid_pop;
  logic head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic drain;

  assign head_valid = port_valid | (skid_count != 2'd0);
  assign head_beat = (skid_count == 2'd0) ? port_beat : skid_entry[skid_read_pointer];
  assign skid_store = port_valid & ~((skid_count == 2'd0) & drain);
  assign skid_pop = drain & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_store} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ skid_store;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      skid_entry[skid_write_pointer] <= port_beat;
    end
  end

  // Raise ready only if the beats already granted still fit, since the ready is one edge late
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~in_ready);
    end
  end

  // Fields of the head beat
  logic [255:0] beat_data;
  logic beat_sop;
  logic beat_eop;
  logic [4:0] beat_empty;
  logic [31:0] beat_tag;

  assign beat_data = head_beat[255:0];
  assign beat_sop = head_beat[256];
  assign beat_eop = head_beat[257];
  assign beat_empty = head_beat[262:258];
  assign beat_tag = head_beat[294:263];

  // Assembly state
  logic packet_open;
  logic half_valid;
  logic [255:0] half_data;
  logic first_pending;

  // Classify the head beat
  logic beat_abort;
  logic beat_runt;
  logic beat_to_half;
  logic beat_completes;
  logic output_free;
  logic step;

  assign beat_abort = beat_sop & packet_open;
  assign beat_runt = ~beat_sop & ~packet_open;
  assign beat_completes = ~beat_abort & ~beat_runt & (beat_eop | half_valid);
  assign beat_to_half = ~beat_abort & ~beat_runt & ~beat_eop & ~half_valid;
  assign output_free = ~cell_valid | cell_ready;
  assign step = head_valid & (output_free | beat_runt | beat_to_half);

  // An abort marker leaves the beat at the head, so it is taken again as the start of the next packet
  assign drain = step & ~beat_abort;

  // Zero the unused bytes of the end beat
  logic [255:0] beat_masked;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      beat_masked[8*k +: 8] = (!beat_eop || (k < 32 - int'(beat_empty))) ? beat_data[8*k +: 8] : 8'h00;
    end
  end

  // Count the bytes of the completed cell
  logic [6:0] beat_bytes;

  assign beat_bytes = beat_eop ? (7'd32 - {2'b00, beat_empty}) : 7'd32;

  // Track the open packet
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      half_valid <= 1'b0;
      first_pending <= 1'b0;
    end else if (step) begin
      if (beat_abort) begin
        packet_open <= 1'b0;
        half_valid <= 1'b0;
      end else if (!beat_runt) begin
        packet_open <= ~beat_eop;
        half_valid <= beat_to_half;
        if (beat_sop) begin
          first_pending <= 1'b1;
        end
        if (beat_completes) begin
          first_pending <= 1'b0;
        end
      end
    end
  end

  // Capture every head beat while no half is held
  always_ff @(posedge clk) begin
    if (!half_valid) begin
      half_data <= beat_data;
    end
  end

  // Hold the tag apart from the cell register, which can still hold the previous packet's cell
  logic [31:0] packet_tag;

  always_ff @(posedge clk) begin
    if (step && beat_sop && !beat_abort) begin
      packet_tag <= beat_tag;
    end
  end

  // Load the cell register
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_valid <= 1'b0;
      cell_abort <= 1'b0;
      cell_first <= 1'b0;
      cell_last <= 1'b0;
      cell_bytes <= 7'd0;
    end else if (step && (beat_abort || beat_completes)) begin
      cell_valid <= 1'b1;
      cell_abort <= beat_abort;
      cell_first <= beat_completes & (first_pending | beat_sop);
      cell_last <= beat_completes & beat_eop;
      cell_bytes <= beat_abort ? 7'd0 : (half_valid ? 7'd32 + beat_bytes : beat_bytes);
    end else if (cell_ready) begin
      cell_valid <= 1'b0;
    end
  end

  // Load the cell data whenever the register is free, since cell_valid qualifies it
  always_ff @(posedge clk) begin
    if (output_free) begin
      cell_tag <= beat_sop ? beat_tag : packet_tag;
      if (half_valid) begin
        cell_data <= {beat_masked, half_data};
      end else begin
        cell_data <= {256'd0, beat_masked};
      end
    end
  end

  // Count discarded beats
  always_ff @(posedge clk) begin
    if (rst) begin
      runt_beat <= 1'b0;
    end else begin
      runt_beat <= step & beat_runt;
    end
  end

  // Check the skid buffer never overflows
  assert property (@(posedge clk) disable iff (rst) !(skid_count == 2'd2 && port_valid));

endmodule
