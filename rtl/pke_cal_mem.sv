// Dark and gain memory: eight macros, each read once every four beats for its two lanes.
module pke_cal_mem #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Beat at the input stage
  input  logic                 beat_valid,
  input  logic [3:0]           beat_index,
  input  logic [5:0]           beat_point,

  // Staged access from the crossings
  input  logic                 mem_request,
  input  logic                 mem_write,
  input  logic [3:0]           mem_target,
  input  logic [7:0]           mem_address,
  input  logic [255:0]         mem_write_data,
  output logic                 mem_done,
  output logic [255:0]         mem_read_data,

  // Dark and gain of each lane, two stages after the input stage
  output logic [16*LANES-1:0]  lane_dark,
  output logic [16*LANES-1:0]  lane_gain
);

  if (LANES != 16) begin : g_lanes_unsupported
    pke_lane_count_unsupported u_stop ();
  end

  // LANE READ
  // Every macro reads word {point, beat[3:2]} with beats 0, 4, 8 and 12.
  logic       lane_read;
  logic [7:0] lane_address;

  assign lane_read    = beat_valid & (beat_index[1:0] == 2'd0);
  assign lane_address = {beat_point, beat_index[3:2]};

  // STAGED ACCESS
  // The access waits for a cycle without a lane read. Lane reads are four
  // cycles apart, except that a beat 0 may follow a late beat 4, 8 or 12 of
  // the spectrum it cuts, so the wait is at most two cycles.
  logic       staged_pending;
  logic       staged_write;
  logic [2:0] staged_bank;
  logic [7:0] staged_address;
  logic       staged_go;
  logic       access_done;
  logic       access_read;

  assign staged_go = staged_pending & ~lane_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_pending <= 1'b0;
      staged_write   <= 1'b0;
      staged_bank    <= '0;
      staged_address <= '0;
      access_done    <= 1'b0;
      access_read    <= 1'b0;
      mem_done       <= 1'b0;
    end else begin
      // Targets 8 and up belong to the coefficient memory.
      if (mem_request & ~mem_target[3]) begin
        staged_pending <= 1'b1;
        staged_write   <= mem_write;
        staged_bank    <= mem_target[2:0];
        staged_address <= mem_address;
      end else if (staged_go) begin
        staged_pending <= 1'b0;
      end
      access_done <= staged_go;
      access_read <= staged_go & ~staged_write;
      mem_done    <= access_done;
    end
  end

  // CAPTURE CONTROL
  logic       capture_load;
  logic [1:0] quarter_stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_load   <= 1'b0;
      quarter_stage1 <= '0;
    end else begin
      capture_load   <= lane_read;
      quarter_stage1 <= beat_index[1:0];
    end
  end

  // BANKS
  logic [255:0] bank_read_data [8];

  for (genvar m = 0; m < 8; m++) begin : g_bank
    logic         staged_here;
    logic         capture_clk;
    logic [255:0] capture;
    logic [1:0]   quarter_stage2;

    assign staged_here = staged_go & (staged_bank == m);

    pke_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (lane_read | staged_here),
      .write      (staged_here & staged_write),
      .address    (lane_read ? lane_address : staged_address),
      .write_data (mem_write_data),
      .read_data  (bank_read_data[m])
    );

    // The word is held beside the macro for the four beats that use it.
    pke_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= bank_read_data[m];
      end
    end

    // Each bank has its own copy of the beat quarter, so that the select of
    // its 64 multiplexers stays beside the macro.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarter_stage2 <= '0;
      end else begin
        quarter_stage2 <= quarter_stage1;
      end
    end

    // Lane 2m+e takes dark and gain from bits 64q+32e of the word in beat 4k+q.
    for (genvar e = 0; e < 2; e++) begin : g_lane
      logic [31:0] entry;

      always_comb begin
        case (quarter_stage2)
          2'd0:    entry = capture[32*e +: 32];
          2'd1:    entry = capture[64 + 32*e +: 32];
          2'd2:    entry = capture[128 + 32*e +: 32];
          default: entry = capture[192 + 32*e +: 32];
        endcase
      end

      assign lane_dark[16*(2*m+e) +: 16] = entry[15:0];
      assign lane_gain[16*(2*m+e) +: 16] = entry[31:16];
    end
  end

  // STAGED READ DATA
  logic         read_data_clk;
  logic [255:0] staged_read_word;

  always_comb begin
    staged_read_word = '0;
    for (int m = 0; m < 8; m++) begin
      if (staged_bank == 3'(m)) begin
        staged_read_word = staged_read_word | bank_read_data[m];
      end
    end
  end

  pke_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      mem_read_data <= '0;
    end else begin
      mem_read_data <= staged_read_word;
    end
  end

endmodule
