// Payload delay line of exactly 16 cycles that adds the placement of each beat.
module lro_paydelay
  import lro_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  beat_t        beat,             // cycle 1
  input  placement_t   placement,        // cycle 7 of the first beat
  // The CRC verdict and overrun flag of a frame go to the ordering unit only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_end_t   frame_end,        // cycle 5 of the last beat
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pay_tvalid,
  output logic [511:0] pay_tdata,
  output logic [63:0]  pay_tkeep,
  output logic         pay_tlast,
  output logic [63:0]  pay_tuser,
  output logic         pay_tdest
);

  // Stages are named by the cycle of the beat in which they hold it.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [6:0] count;
  } beat_lanes_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       placed;
    logic [5:0] low;                       // first kept lane
    logic [6:0] high;                      // one past the last kept lane
  } beat_keep_t;

  // PAYLOAD RING
  logic [5:0]   ring_write;
  logic [5:0]   ring_read;
  logic [511:0] ring_data;
  beat_keep_t [15:9] keep_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write <= '0;
    end else begin
      ring_write <= ring_write + 6'd1;
    end
  end

  // A beat written in cycle 1 is read in cycle 14, 13 entries behind the write.
  assign ring_read = ring_write - 6'd13;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    lro_sram_2p #(.DEPTH(64)) u_ram (
      .clk           (clk),
      .write         (beat.valid),
      .write_address (ring_write),
      .write_data    (beat.data[64*k +: 64]),
      .read          (keep_stage[14].valid),
      .read_address  (ring_read),
      .read_data     (ring_data[64*k +: 64])
    );
  end

  // LANE STAGES
  beat_lanes_t [8:2] lane_stage;

  always_ff @(posedge clk) begin
    lane_stage[2].valid <= beat.valid;
    lane_stage[2].first <= beat.first;
    lane_stage[2].last  <= beat.last;
    lane_stage[2].count <= beat.count;
    for (int c = 3; c <= 8; c++) begin
      lane_stage[c] <= lane_stage[c-1];
    end
    if (rst) begin
      for (int c = 2; c <= 8; c++) begin
        lane_stage[c].valid <= 1'b0;
      end
    end
  end

  // FRAME PLACEMENT
  logic        frame_placed;
  logic [5:0]  payload_start;
  logic [11:0] window_start;
  logic [11:0] window_end;

  always_ff @(posedge clk) begin
    if (placement.valid) begin
      frame_placed  <= placement.placed;
      payload_start <= placement.payload_start;
      window_start  <= placement.window_start;
      window_end    <= placement.window_end;
    end
  end

  // FRAME END
  // Only the low bits of length less payload are kept. For a placed frame they are the
  // header and trailer bytes, 60 to 67.
  logic [8:6][6:0] overhead;

  always_ff @(posedge clk) begin
    overhead[6] <= frame_end.length[6:0] - frame_end.payload[6:0];
    overhead[7] <= overhead[6];
    overhead[8] <= overhead[7];
  end

  // BEAT INDEX
  // Saturates at 64, where every byte lies beyond any window.
  logic [6:0] beat_index;

  always_ff @(posedge clk) begin
    if (lane_stage[7].first) begin
      beat_index <= '0;
    end else if (!beat_index[6]) begin
      beat_index <= beat_index + 7'd1;
    end
  end

  // KEPT LANES
  // The trailer (8 bytes and up to 3 of fill) can only lie in the last two beats. Their frame
  // end is here by then, and earlier beats keep every lane up to the window end.
  logic       last_here;
  logic       last_next;
  logic [6:0] end_count;
  logic [6:0] end_overhead;
  logic [7:0] end_offset;
  logic [6:0] end_high;
  logic [6:0] start_beat;
  logic [6:0] stop_beat;
  logic [6:0] window_high;
  logic       before_window;
  logic [5:0] placed_low;
  logic [6:0] placed_high;

  always_comb begin
    last_here    = lane_stage[8].last;
    last_next    = lane_stage[7].valid && lane_stage[7].last && !lane_stage[7].first;
    end_count    = last_here ? lane_stage[8].count : lane_stage[7].count;
    end_overhead = last_here ? overhead[8] : overhead[7];

    // payload end relative to lane 0 of this beat
    end_offset = {1'b0, end_count} + {2'b0, payload_start} - {1'b0, end_overhead}
               + {1'b0, last_next, 6'd0};

    if (!last_here && !last_next) begin
      end_high = 7'd64;
    end else if (end_offset[7]) begin
      end_high = 7'd0;
    end else if (end_offset[6] && (end_offset[5:0] != 6'd0)) begin
      end_high = 7'd64;
    end else begin
      end_high = end_offset[6:0];
    end

    start_beat    = {1'b0, window_start[11:6]};
    stop_beat     = {1'b0, window_end[11:6]};
    before_window = beat_index < start_beat;
    placed_low    = (beat_index == start_beat) ? window_start[5:0] : 6'd0;

    if (beat_index < stop_beat) begin
      window_high = 7'd64;
    end else if (beat_index == stop_beat) begin
      window_high = {1'b0, window_end[5:0]};
    end else begin
      window_high = 7'd0;
    end

    if (before_window) begin
      placed_high = 7'd0;
    end else if (end_high < window_high) begin
      placed_high = end_high;
    end else begin
      placed_high = window_high;
    end
  end

  // KEEP STAGES
  always_ff @(posedge clk) begin
    keep_stage[9].valid  <= lane_stage[8].valid;
    keep_stage[9].first  <= lane_stage[8].first;
    keep_stage[9].last   <= lane_stage[8].last;
    keep_stage[9].placed <= frame_placed;
    keep_stage[9].low    <= frame_placed ? placed_low : 6'd0;
    keep_stage[9].high   <= frame_placed ? placed_high : lane_stage[8].count;
    for (int c = 10; c <= 15; c++) begin
      keep_stage[c] <= keep_stage[c-1];
    end
    if (rst) begin
      for (int c = 9; c <= 15; c++) begin
        keep_stage[c].valid <= 1'b0;
      end
    end
  end

  // BASE ADDRESS QUEUE
  // A frame's base waits eight cycles for its first beat. Placed frames start at least two
  // cycles apart, so four entries are enough, and each loads at most once in eight cycles.
  logic        base_push;
  logic        base_pop;
  logic [1:0]  base_write;
  logic [1:0]  base_read;
  logic [3:0]  base_clock;
  logic [63:0] base_queue [4];

  assign base_push = placement.valid && placement.placed;
  assign base_pop  = keep_stage[15].valid && keep_stage[15].placed && keep_stage[15].first;

  for (genvar i = 0; i < 4; i++) begin : g_base
    lro_clock_gate u_gate (
      .clk       (clk),
      .enable    (base_push && (base_write == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (base_clock[i])
    );

    logic [63:0] base;

    always_ff @(posedge base_clock[i]) begin
      base <= placement.lane0_base;
    end

    assign base_queue[i] = base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_write <= '0;
      base_read  <= '0;
    end else begin
      if (base_push) begin
        base_write <= base_write + 2'd1;
      end
      if (base_pop) begin
        base_read <= base_read + 2'd1;
      end
    end
  end

  // OUTPUT REGISTERS
  logic        placed_beat;
  logic [63:0] keep_mask;

  assign placed_beat = keep_stage[15].valid && keep_stage[15].placed;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      keep_mask[j] = (7'(j) >= {1'b0, keep_stage[15].low}) && (7'(j) < keep_stage[15].high);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_tvalid <= 1'b0;
    end else begin
      pay_tvalid <= keep_stage[15].valid;
    end
  end

  always_ff @(posedge clk) begin
    pay_tdata <= ring_data;
    pay_tkeep <= keep_mask;
    pay_tlast <= keep_stage[15].valid && keep_stage[15].last;
    pay_tdest <= placed_beat;
    if (!placed_beat) begin
      pay_tuser <= '0;
    end else if (keep_stage[15].first) begin
      pay_tuser <= base_queue[base_read];
    end else begin
      pay_tuser[63:6] <= pay_tuser[63:6] + 58'd1;
    end
  end

  // ALIGNMENT CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_placement_step : assert (placement.valid == (lane_stage[7].valid && lane_stage[7].first));
      a_frame_end_step : assert (frame_end.valid == (lane_stage[5].valid && lane_stage[5].last));
    end
  end

endmodule
