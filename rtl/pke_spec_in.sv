// Spectrum bus input stage with framing, word reservation and the configuration of each spectrum.
module pke_spec_in #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // South edge
  input  logic         spec_valid,
  output logic         spec_ready,
  input  logic         spec_first,
  input  logic [5:0]   spec_point,
  input  logic [191:0] spec_data,

  // Configuration from the crossings
  input  logic [15:0]  cfg_start_threshold,
  input  logic [15:0]  cfg_floor,
  input  logic [7:0]   cfg_fraction,
  input  logic [8:0]   cfg_point_base,
  input  logic         cfg_ready,

  // Result chain
  output logic         desc_valid,
  output logic [5:0]   desc_point,
  output logic [8:0]   desc_base,
  input  logic         word_release,
  output logic         event_framing,

  // Accepted beat, to the calibration memory, the lanes and the tracker
  output logic         beat_valid,
  output logic         beat_first,
  output logic [3:0]   beat_index,
  output logic [5:0]   beat_point,
  output logic [1:0]   beat_slot,
  output logic [191:0] beat_data,
  output logic [15:0]  beat_start_threshold,
  output logic [15:0]  beat_floor,
  output logic [7:0]   beat_fraction
);

  // Only the full lane count is built. Any other value fails elaboration on
  // this missing module.
  if (LANES != 16) begin : g_lanes_unsupported
    pke_lane_count_unsupported u_stop ();
  end

  // FRAMING
  logic       spectrum_open;
  logic [3:0] next_index;
  logic       transfer;
  logic       start;
  logic       follow;
  logic       stray;

  assign transfer = spec_valid & spec_ready;
  assign start    = transfer & spec_first;
  assign follow   = transfer & ~spec_first & spectrum_open;
  assign stray    = transfer & ~spec_first & ~spectrum_open;

  // START SPACING
  // A beat 0 that cuts a spectrum within 16 cycles of its beat 0 waits in the
  // beat registers with the valid low, and spec_ready stays low meanwhile.
  // Otherwise short cut spectra outrun the centroid queue and the store slots.
  logic [3:0] start_wait;               // cycles until beat 0 may enter
  logic       start_held;
  logic       early;
  logic       release_held;
  logic       enter;
  logic       held_next;

  assign early        = start_wait != 4'd0;
  assign release_held = start_held & ~early;
  assign enter        = (start & ~early) | release_held;
  assign held_next    = early & (start | start_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= '0;
      start_held <= 1'b0;
    end else begin
      if (enter) begin
        start_wait <= 4'd15;
      end else if (early) begin
        start_wait <= start_wait - 4'd1;
      end
      start_held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_open <= 1'b0;
      next_index    <= '0;
      event_framing <= 1'b0;
    end else begin
      if (start) begin
        spectrum_open <= 1'b1;
        next_index    <= 4'd1;
      end else if (follow) begin
        spectrum_open <= (next_index != 4'd15);
        next_index    <= next_index + 4'd1;
      end
      // A stray beat is dropped, and a new beat 0 cuts an open spectrum.
      event_framing <= stray | (start & spectrum_open);
    end
  end

  // WORD RESERVATION
  // Eight words may be reserved, one from each beat 0 until its word leaves
  // on the chain. The ready register looks at the count after this edge.
  logic [3:0] reserved;
  logic [3:0] reserved_next;

  always_comb begin
    reserved_next = reserved;
    if (start & ~word_release) begin
      reserved_next = reserved + 4'd1;
    end else if (word_release & ~start) begin
      reserved_next = reserved - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      spec_ready <= 1'b0;
    end else begin
      reserved   <= reserved_next;
      spec_ready <= cfg_ready & ~reserved_next[3] & ~held_next;
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_index <= '0;
      beat_data  <= '0;
    end else begin
      beat_valid <= enter | follow;
      beat_first <= enter;
      if (start) begin
        beat_index <= '0;
      end else if (follow) begin
        beat_index <= next_index;
      end
      if (start | follow) begin
        beat_data <= spec_data;
      end
    end
  end

  // SPECTRUM SNAPSHOT
  // Taken with beat 0 and held for every later beat of the spectrum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_point           <= '0;
      beat_slot            <= '0;
      beat_start_threshold <= '0;
      beat_floor           <= '0;
      beat_fraction        <= '0;
      desc_base            <= '0;
    end else if (start) begin
      beat_point           <= spec_point;
      beat_slot            <= beat_slot + 2'd1;
      beat_start_threshold <= cfg_start_threshold;
      beat_floor           <= cfg_floor;
      beat_fraction        <= cfg_fraction;
      desc_base            <= cfg_point_base;
    end
  end

  // DESCRIPTOR
  // It leaves with the transfer of beat 0, held or not, so that the point
  // number and line timestamp bind at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= start;
    end
  end

  assign desc_point = beat_point;

endmodule
