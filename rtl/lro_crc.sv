// FC CRC-32 check of each frame, one beat a cycle.
module lro_crc
  import lro_pkg::*;
(
  input  logic        clk,
  // The check keeps nothing from one frame to the next, so reset is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst,
  input  beat_t       beat,        // cycle t + 1, valid, first and count not read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:1] beat_keep,   // TKEEP of the same beat
  input  logic        frame_start, // fields.start, cycle t + 2 of a first beat
  input  logic [5:0]  end_lanes,   // length.length[5:0], cycle L + 3
  output logic        crc_ok       // cycle L + 4
);

  // MATRICES
  // The register starts at zero and the first four covered bytes are inverted, which is
  // the same as the all-ones preset. Bytes before the FC header and from the CRC field's
  // end onwards are zeroed, so the last beat is always taken whole. A good frame then
  // leaves the CRC-32 residue advanced over those trailing zero bytes, one value for each
  // lane count of the last beat.
  localparam logic [31:0] POLY    = 32'hEDB8_8320;
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] zero_bit(logic [31:0] state);
    return state[0] ? (state >> 1) ^ POLY : state >> 1;
  endfunction

  // Bit j of row i is set when data bit j alone sets register bit i at the end of a beat.
  function automatic logic [31:0][511:0] data_matrix();
    logic [31:0] column;
    column = POLY;
    for (int j = 511; j >= 0; j--) begin
      for (int i = 0; i < 32; i++) begin
        data_matrix[i][j] = column[i];
      end
      column = zero_bit(column);
    end
  endfunction

  // The register advanced over 512 zero bits.
  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = 32'd1 << k;
      for (int n = 0; n < 512; n++) begin
        column = zero_bit(column);
      end
      for (int i = 0; i < 32; i++) begin
        state_matrix[i][k] = column[i];
      end
    end
  endfunction

  // Indexed by the lane count of the last beat, 64 as 0. That count leaves 68 - count
  // zero bytes behind the CRC field.
  function automatic logic [63:0][31:0] residue_table();
    logic [31:0] state;
    state = RESIDUE;
    for (int n = 0; n < 32; n++) begin
      state = zero_bit(state);
    end
    residue_table[0] = state;
    for (int count = 63; count >= 1; count--) begin
      for (int n = 0; n < 8; n++) begin
        state = zero_bit(state);
      end
      residue_table[count] = state;
    end
  endfunction

  function automatic logic [31:0] preset(logic [31:0][511:0] rows, int first_byte);
    for (int i = 0; i < 32; i++) begin
      preset[i] = ^rows[i][8*first_byte +: 32];
    end
  endfunction

  function automatic logic [511:0] lane_range(int low, int high);
    lane_range = '0;
    for (int lane = low; lane <= high; lane++) begin
      lane_range[8*lane +: 8] = 8'hFF;
    end
  endfunction

  localparam logic [31:0][511:0] DATA_ROWS  = data_matrix();
  localparam logic [31:0][31:0]  STATE_ROWS = state_matrix();
  localparam logic [63:0][31:0]  RESIDUES   = residue_table();
  localparam logic [31:0]        PRESET_28  = preset(DATA_ROWS, 28);
  localparam logic [31:0]        PRESET_32  = preset(DATA_ROWS, 32);

  // Lanes 0 to 60 are summed in seven groups of at most 47 terms per bit. The lanes before
  // the FC header are left in and their groups dropped a cycle later, when the masks are
  // registered, which keeps the start of a frame off the longest trees. Lanes 61 to 63 are
  // summed one by one, because the next beat tells whether they are EOF bytes of a last
  // beat with three lanes or fewer.
  localparam int GROUPS = 7;
  localparam logic [GROUPS-1:0][511:0] GROUP_LANES = {
    lane_range(52, 60), lane_range(42, 51), lane_range(32, 41), lane_range(28, 31),
    lane_range(19, 27), lane_range(10, 18), lane_range(0, 9)
  };

  // STAGE A
  logic                    vlan;
  logic [63:0]             lane_on;
  logic [511:0]            covered;
  logic [GROUPS-1:0][31:0] group_sums;
  logic [2:0][31:0]        end_sums;
  logic [GROUPS-1:0][31:0] partial;
  logic [2:0][31:0]        end_partial;    // lanes 61 to 63, one sum each
  logic                    frame_vlan;

  assign vlan = beat.data[8*12 +: 16] == 16'h0081;

  // A lane is covered when the lane four bytes on is kept, since EOF and three reserved
  // bytes end every frame.
  always_comb begin
    for (int lane = 0; lane < 60; lane++) begin
      lane_on[lane] = beat_keep[lane + 4];
    end
    for (int lane = 60; lane < 64; lane++) begin
      lane_on[lane] = ~beat.last;
    end
    for (int lane = 0; lane < 64; lane++) begin
      covered[8*lane +: 8] = beat.data[8*lane +: 8] & {8{lane_on[lane]}};
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int i = 0; i < 32; i++) begin
        group_sums[group][i] = ^(covered & DATA_ROWS[i] & GROUP_LANES[group]);
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      for (int i = 0; i < 32; i++) begin
        end_sums[lane][i] = ^(covered[8*(61 + lane) +: 8] & DATA_ROWS[i][8*(61 + lane) +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial     <= group_sums;
    end_partial <= end_sums;
    frame_vlan  <= vlan;
  end

  // STAGE B
  logic [GROUPS-1:0][31:0] kept;
  logic [2:0][31:0]        end_kept;
  logic [31:0]             carried;
  logic [31:0]             remainder;
  logic [31:0]             next_remainder;

  // Header groups of a first beat
  always_comb begin
    kept[0] = frame_start ? 32'd0 : partial[0];
    kept[1] = frame_start ? 32'd0 : partial[1];
    kept[2] = frame_start ? 32'd0 : partial[2];
    kept[3] = (frame_start && frame_vlan) ? 32'd0 : partial[3];
    kept[4] = partial[4];
    kept[5] = partial[5];
    kept[6] = partial[6];
  end

  // The input register holds the next beat of the same frame by now.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      end_kept[lane] = beat_keep[lane + 1] ? end_partial[lane] : 32'd0;
    end
  end

  assign carried = frame_start ? 32'd0 : remainder;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_remainder[i] = ^(STATE_ROWS[i] & carried);
      for (int group = 0; group < GROUPS; group++) begin
        next_remainder[i] = next_remainder[i] ^ kept[group][i];
      end
      for (int lane = 0; lane < 3; lane++) begin
        next_remainder[i] = next_remainder[i] ^ end_kept[lane][i];
      end
    end
    if (frame_start) begin
      next_remainder = next_remainder ^ (frame_vlan ? PRESET_32 : PRESET_28);
    end
  end

  always_ff @(posedge clk) begin
    remainder <= next_remainder;
  end

  // VERDICT
  always_ff @(posedge clk) begin
    crc_ok <= remainder == RESIDUES[end_lanes];
  end

endmodule
