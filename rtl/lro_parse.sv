// Receive input register, frame position, header fields and frame length.
module lro_parse
  import lro_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          rx_tvalid,
  input  logic [511:0]  rx_tdata,
  // Lane 0 is kept on every beat, so its enable is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   rx_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          rx_tlast,
  input  logic [15:0]   rx_tuser,
  output beat_t         beat,        // cycle t + 1
  output logic [63:1]   beat_keep,   // TKEEP of the same beat
  output frame_fields_t fields,      // cycle h + 2
  output frame_length_t length,      // cycle L + 3
  output events_t       events
);

  // INPUT REGISTER
  logic         rx_valid;
  logic         rx_last;
  logic [511:0] rx_data;
  logic [63:1]  rx_keep;
  logic [15:0]  rx_tag;

  // The valid flag has no reset, so the cycle after a release already tells an idle link.
  always_ff @(posedge clk) begin
    rx_valid <= rx_tvalid;
    rx_last <= rx_tlast;
    rx_data <= rx_tdata;
    rx_keep <= rx_tkeep[63:1];
    rx_tag  <= rx_tuser;
  end

  // FRAME POSITION
  logic dropping;                // from reset up to an idle cycle or the first last beat
  logic in_frame;                // a frame has started and not ended
  logic start;                   // a frame started in the previous cycle
  logic valid;
  logic first;
  logic contract;

  assign valid    = rx_valid & ~dropping;
  assign first    = valid & ~in_frame;
  assign contract = first & start;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b1;
      in_frame <= 1'b0;
      start    <= 1'b0;
    end else begin
      // Beats of one frame are back to back, so an idle cycle ends any frame cut by the reset
      if (!rx_valid || rx_last) begin
        dropping <= 1'b0;
      end
      if (valid) begin
        in_frame <= ~rx_last;
      end
      start <= first;
    end
  end

  // LANE COUNT
  // TKEEP is a run of lanes from lane 0, so the count is where the run ends.
  logic [64:0] kept;
  logic [6:0]  lanes;

  assign kept = {1'b0, rx_keep, 1'b1};

  always_comb begin
    lanes = '0;
    for (int lane = 1; lane <= 64; lane++) begin
      if (kept[lane - 1] && !kept[lane]) begin
        lanes = lanes | 7'(lane);
      end
    end
  end

  assign beat.valid = valid;
  assign beat.first = first;
  assign beat.last  = rx_last;
  assign beat.count = lanes;
  assign beat.data  = rx_data;
  assign beat_keep  = rx_keep;

  // HEADER FIELDS
  logic         vlan;
  logic [15:0]  ether_type;
  logic [191:0] fc_header;       // 24 bytes from f
  logic         end_sequence;    // F_CTL bit 19
  logic         offset_present;  // F_CTL bit 3
  logic [1:0]   fill_bytes;      // F_CTL bits 1 to 0
  logic         qualified;

  function automatic logic [7:0] fc_byte(logic [191:0] header, int index);
    return header[8*index +: 8];
  endfunction

  assign vlan       = rx_data[8*12 +: 16] == 16'h0081;
  assign ether_type = vlan ? {rx_data[8*16 +: 8], rx_data[8*17 +: 8]}
                           : {rx_data[8*12 +: 8], rx_data[8*13 +: 8]};
  assign fc_header  = vlan ? rx_data[8*32 +: 192] : rx_data[8*28 +: 192];

  assign end_sequence   = fc_header[8*9 + 3];
  assign offset_present = fc_header[8*11 + 3];
  assign fill_bytes     = fc_header[8*11 +: 2];

  assign qualified = (ether_type == 16'h8906)
                   && (fc_byte(fc_header, 0) == 8'h01)
                   && (fc_byte(fc_header, 8) == 8'h08)
                   && (fc_byte(fc_header, 13) == 8'h00)
                   && offset_present;

  logic                start_contract;
  logic [15:0]         tag;
  logic                start_qualified;
  logic                start_vlan;
  logic [1:0]          fill;
  logic [KEY_BITS-1:0] key;
  logic [7:0]          seq_id;
  logic [15:0]         seq_cnt;
  logic [31:0]         offset;
  logic                end_seq;

  always_ff @(posedge clk) begin
    start_contract <= contract;
    tag            <= rx_tag;
    if (first) begin
      start_qualified <= qualified;
      start_vlan      <= vlan;
      fill            <= fill_bytes;
    end
  end

  // The exchange fields of a frame that breaks the start rule are not needed, and skipping
  // them keeps those of the frame before it for the lookup behind.
  logic fields_clock;

  lro_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (first & ~contract),
    .scan_en   (scan_en),
    .gated_clk (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    key     <= {fc_byte(fc_header, 5), fc_byte(fc_header, 6), fc_byte(fc_header, 7),
                fc_byte(fc_header, 16), fc_byte(fc_header, 17),
                fc_byte(fc_header, 18), fc_byte(fc_header, 19)};
    seq_id  <= fc_byte(fc_header, 12);
    seq_cnt <= {fc_byte(fc_header, 14), fc_byte(fc_header, 15)};
    offset  <= {fc_byte(fc_header, 20), fc_byte(fc_header, 21),
                fc_byte(fc_header, 22), fc_byte(fc_header, 23)};
    end_seq <= end_sequence;
  end

  assign fields = '{
    start:     start,
    contract:  start_contract,
    qualified: start_qualified,
    vlan:      start_vlan,
    tag:       tag,
    key:       key,
    seq_id:    seq_id,
    seq_cnt:   seq_cnt,
    offset:    offset,
    end_seq:   end_seq
  };

  // FRAME LENGTH
  logic [15:0]           beats_seen;
  logic [15:0]           beats_before;
  logic                  ended;
  logic                  ended_two;
  logic [BYTES_BITS-1:0] frame_bytes;

  assign beats_before = first ? 16'd0 : beats_seen;

  always_ff @(posedge clk) begin
    if (valid) begin
      beats_seen <= beats_before + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ended <= 1'b0;
    end else begin
      ended <= valid & rx_last;
    end
  end

  always_ff @(posedge clk) begin
    ended_two   <= ~first & start;
    frame_bytes <= {beats_before + 16'(rx_keep[63]), lanes[5:0]};
  end

  // PAYLOAD LENGTH
  // The next frame loads the header registers at the end of this cycle at the earliest,
  // so they still hold this frame.
  logic [6:0]            overhead;       // payload start, CRC, EOF and fill
  logic [BYTES_BITS-1:0] payload_bytes;
  logic                  candidate;
  logic                  length_valid;
  logic                  length_one;
  logic                  length_two;
  logic                  length_candidate;
  logic [BYTES_BITS-1:0] length_bytes;
  logic [BYTES_BITS-1:0] length_payload;

  assign overhead      = (start_vlan ? 7'd64 : 7'd60) + 7'(fill);
  assign payload_bytes = frame_bytes - BYTES_BITS'(overhead);
  assign candidate     = start_qualified && (frame_bytes > BYTES_BITS'(overhead));

  always_ff @(posedge clk) begin
    if (rst) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= ended;
    end
  end

  always_ff @(posedge clk) begin
    length_one       <= start;
    length_two       <= ended_two;
    length_candidate <= candidate;
    length_bytes     <= frame_bytes;
    length_payload   <= candidate ? payload_bytes : '0;
  end

  assign length = '{
    valid:     length_valid,
    one_beat:  length_one,
    two_beats: length_two,
    candidate: length_candidate,
    length:    length_bytes,
    payload:   length_payload
  };

  // EVENTS
  always_comb begin
    events                = '0;
    events.rx_frame       = ended;
    events.candidate      = length_valid & length_candidate;
    events.contract_error = start & start_contract;
  end

endmodule
