// Exchange table with its install link, lookup of each frame and placement of its payload.
module lro_lookup
  import lro_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           xi_valid,
  input  logic [127:0]   xi_data,
  input  logic           xi_first,
  output logic           xi_ready,
  input  frame_fields_t  fields,          // cycle h + 2
  input  frame_length_t  length,          // cycle L + 3
  input  logic           crc_ok,          // cycle L + 4
  output frame_head_t    frame_head,      // cycle h + 6
  output placement_t     placement,       // cycle h + 7
  output logic [63:0]    head_address,    // cycle h + 7, buffer + ro - resume
  output logic           short_overrun,   // cycle h + 7, overrun of a frame of one or two beats
  output frame_end_t     frame_end,       // cycle L + 5
  output install_close_t install_close,   // cycle w + 2
  output events_t        events,
  output logic           clear_busy
);

  localparam logic [11:0] DATA_FIELD = 12'(MAX_DATA_FIELD);

  function automatic logic [7:0] key_set(logic [KEY_BITS-1:0] key);
    key_set = '0;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      key_set = key_set ^ key[8*i +: 8];
    end
  endfunction

  // TABLE CLEAR
  // During reset the clear writes set 0 over and over, and it walks the sets after release.
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_set  <= '0;
    end else if (clear_busy) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'hFF) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // INSTALL LINK
  logic         xi_clock;
  logic         taken;           // a beat was taken in the previous cycle
  logic         word_first;
  logic [127:0] word;

  lro_clock_gate u_xi_gate (
    .clk       (clk),
    .enable    (xi_ready),
    .scan_en   (scan_en),
    .gated_clk (xi_clock)
  );

  always_ff @(posedge xi_clock) begin
    word_first <= xi_first;
    word       <= xi_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= xi_valid & xi_ready;
    end
  end

  // MESSAGE CHECKS
  logic [1:0] opcode;
  logic       set_ok;
  logic       header;
  logic       state_beat;
  logic       pending;           // an install header waits for its state beat
  logic       pending_ok;
  logic       pending_next;
  logic       pending_ok_next;
  logic       removal;
  logic       install;
  logic       write_request;
  logic       cut;
  logic       header_drop;
  logic       state_drop;

  assign opcode          = word[75:74];
  assign set_ok          = word[71:64] == key_set(word[55:0]);
  assign header          = taken & word_first;
  assign state_beat      = taken & ~word_first;
  assign removal         = header & (opcode == 2'd2) & set_ok;
  assign install         = state_beat & pending & pending_ok;
  assign write_request   = removal | install;
  assign cut             = header & pending;
  assign header_drop     = header & (opcode != 2'd1) & ~removal;
  assign state_drop      = state_beat & ~(pending & pending_ok);
  assign pending_next    = header ? (opcode == 2'd1) : (pending & ~state_beat);
  assign pending_ok_next = header ? set_ok : pending_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_ok <= pending_ok_next;
  end

  // xi_ready must fall in the cycle right after the last beat of a valid message and stay
  // up after a dropped one, so its next state checks the beat on the port. That is the set
  // hash of a remove header and the pending install of a state beat.
  logic port_set_ok;
  logic port_valid_last;

  assign port_set_ok     = xi_data[71:64] == key_set(xi_data[55:0]);
  assign port_valid_last = xi_valid & xi_ready
                         & (xi_first ? ((xi_data[75:74] == 2'd2) & port_set_ok)
                                     : (pending_next & pending_ok_next));

  logic                held_clock;
  logic [KEY_BITS-1:0] held_key;
  logic [GEN_BITS-1:0] held_generation;
  logic [7:0]          held_set;
  logic [1:0]          held_way;

  lro_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (header & (opcode == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_key        <= word[55:0];
    held_generation <= word[62:56];
    held_set        <= word[71:64];
    held_way        <= word[73:72];
  end

  // TABLE WRITE
  // A write waits one cycle when a frame started two cycles before the last beat, since
  // that frame looks the table up in the write's cycle. The next start is then at least a
  // contract violator, which does no lookup, so the waiting write always goes.
  logic       start3;
  logic       lookup3;
  logic [7:0] set3;
  logic       write_waiting;
  logic       write_now;
  logic       removing;
  logic [7:0] write_set;
  logic [1:0] write_way;

  assign write_now = (write_request & ~start3) | write_waiting;
  assign removing  = word_first;
  assign write_set = removing ? word[71:64] : held_set;
  assign write_way = removing ? word[73:72] : held_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_waiting <= 1'b0;
      xi_ready      <= 1'b0;
    end else begin
      write_waiting <= write_request & start3;
      xi_ready      <= ~(clear_busy & (clear_set != 8'hFF)) & ~port_valid_last
                     & ~write_request & ~write_waiting;
    end
  end

  // TABLE
  logic [7:0]                    table_address;
  logic [63:0]                   tag_data;
  logic [WAYS-1:0]               tag_enable;
  logic [WAYS-1:0]               tag_write;
  logic [WAYS-1:0]               state_enable;
  logic [WAYS-1:0]               state_write;
  logic [WAYS-1:0][63:0]         tag_read;
  logic [WAYS-1:0][127:0]        state_read;

  assign table_address = clear_busy ? clear_set : (lookup3 ? set3 : write_set);
  assign tag_data      = (clear_busy | removing) ? 64'd0 : {1'b1, held_generation, held_key};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic write_here;

    assign write_here         = write_now & (write_way == 2'(way));
    assign tag_enable[way]    = clear_busy | lookup3 | write_here;
    assign tag_write[way]     = clear_busy | write_here;
    assign state_enable[way]  = (lookup3 & ~clear_busy) | (write_here & ~removing);
    assign state_write[way]   = write_here & ~removing;

    lro_sram_1p #(.WIDTH(64)) u_tag (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write[way]),
      .address    (table_address),
      .write_data (tag_data),
      .read_data  (tag_read[way])
    );

    lro_sram_1p #(.WIDTH(128)) u_state (
      .clk        (clk),
      .enable     (state_enable[way]),
      .write      (state_write[way]),
      .address    (table_address),
      .write_data (word),
      .read_data  (state_read[way])
    );
  end

  // INSTALL CLOSE
  logic       written;
  logic       written_removal;
  logic       close_soon;
  logic       close_valid;
  logic [1:0] close_way;
  logic [7:0] close_set;
  logic       drop_event;
  logic       drop_extra;

  // A header can drop the install it cuts and itself, and the second count waits for a
  // cycle with at most one drop. A header that cuts follows an install header, which drops
  // nothing unless it cut one in turn, so no more than one count ever waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      written     <= 1'b0;
      close_soon  <= 1'b0;
      close_valid <= 1'b0;
      drop_event  <= 1'b0;
      drop_extra  <= 1'b0;
    end else begin
      written     <= write_now;
      close_soon  <= written;
      close_valid <= close_soon;
      drop_event  <= cut | header_drop | state_drop | drop_extra;
      drop_extra  <= (cut & header_drop) | ((cut | header_drop | state_drop) & drop_extra);
    end
  end

  always_ff @(posedge clk) begin
    written_removal <= removing;
    if (write_now) begin
      close_way <= write_way;
      close_set <= write_set;
    end
  end

  assign install_close = '{valid: close_valid, way: close_way, set: close_set};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_now && lookup3));
      assert (!(cut && header_drop && drop_extra));
    end
  end

  // STAGE 3
  logic        contract3;
  logic        qualified3;
  logic        vlan3;
  logic [15:0] tag3;

  assign contract3 = start3 & ~lookup3;

  always_ff @(posedge clk) begin
    if (rst) begin
      start3  <= 1'b0;
      lookup3 <= 1'b0;
    end else begin
      start3  <= fields.start;
      lookup3 <= fields.start & ~fields.contract;
    end
  end

  always_ff @(posedge clk) begin
    qualified3 <= fields.qualified;
    vlan3      <= fields.vlan;
    tag3       <= fields.tag;
    set3       <= key_set(fields.key);
  end

  // STAGE 4
  // A frame of one beat gives its length in time for the candidate flag here, and one of two
  // beats a cycle later. Longer frames always have a payload.
  logic        start4;
  logic        contract4;
  logic        read4;
  logic        short4;
  logic        candidate4;
  logic [6:0]  payload4;
  logic [15:0] tag4;
  logic        one_beat;
  logic        two_beats;

  assign one_beat  = length.valid & length.one_beat;
  assign two_beats = length.valid & length.two_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      start4 <= 1'b0;
      read4  <= 1'b0;
    end else begin
      start4 <= start3;
      read4  <= lookup3 & ~clear_busy;
    end
  end

  always_ff @(posedge clk) begin
    contract4  <= contract3;
    tag4       <= tag3;
    short4     <= one_beat;
    payload4   <= length.payload[6:0];
    candidate4 <= one_beat ? length.candidate : qualified3;
  end

  // Fields of a frame that keeps the start rule, held until the next one.
  logic                fields4_clock;
  logic [KEY_BITS-1:0] key4;
  logic [7:0]          seq_id4;
  logic [15:0]         seq_cnt4;
  logic [31:0]         offset4;
  logic                end_seq4;
  logic                vlan4;
  logic [7:0]          set4;

  lro_clock_gate u_fields4_gate (
    .clk       (clk),
    .enable    (lookup3),
    .scan_en   (scan_en),
    .gated_clk (fields4_clock)
  );

  always_ff @(posedge fields4_clock) begin
    key4     <= fields.key;
    seq_id4  <= fields.seq_id;
    seq_cnt4 <= fields.seq_cnt;
    offset4  <= fields.offset;
    end_seq4 <= fields.end_seq;
    vlan4    <= vlan3;
    set4     <= set3;
  end

  // STAGE 5
  logic        start5;
  logic        contract5;
  logic        read5;
  logic        short5;
  logic        candidate5;
  logic [6:0]  payload5;
  logic [15:0] tag5;

  always_ff @(posedge clk) begin
    if (rst) begin
      start5 <= 1'b0;
      read5  <= 1'b0;
    end else begin
      start5 <= start4;
      read5  <= read4;
    end
  end

  always_ff @(posedge clk) begin
    contract5 <= contract4;
    tag5      <= tag4;
    if (two_beats) begin
      short5     <= 1'b1;
      payload5   <= length.payload[6:0];
      candidate5 <= length.candidate;
    end else begin
      short5     <= short4;
      payload5   <= payload4;
      candidate5 <= candidate4;
    end
  end

  logic                   read_clock;
  logic [WAYS-1:0][63:0]  tag_word;
  logic [WAYS-1:0][127:0] state_word;

  lro_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read4),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    tag_word   <= tag_read;
    state_word <= state_read;
  end

  // WAY SELECT
  logic [WAYS-1:0]     hit;
  logic [WAYS-1:0]     chosen;
  logic [1:0]          way5;
  logic [GEN_BITS-1:0] generation5;
  logic [127:0]        state5;
  logic                placed5;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      hit[way] = tag_word[way][63] && (tag_word[way][KEY_BITS-1:0] == key4);
    end
    chosen      = hit & ~(hit << 1) & ~(hit << 2) & ~(hit << 3);
    way5        = '0;
    generation5 = '0;
    state5      = '0;
    for (int way = 0; way < WAYS; way++) begin
      way5        = way5 | (chosen[way] ? 2'(way) : 2'd0);
      generation5 = generation5 | (tag_word[way][62:56] & {GEN_BITS{chosen[way]}});
      state5      = state5 | (state_word[way] & {128{chosen[way]}});
    end
    placed5 = read5 & candidate5 & (hit != '0);
  end

  // STAGE 6
  logic                head_valid;
  logic                placed6;
  logic                contract6;
  logic                short6;
  logic [6:0]          payload6;
  logic [15:0]         tag6;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      short6     <= 1'b0;
    end else begin
      head_valid <= start5;
      short6     <= start5 & short5;
    end
  end

  always_ff @(posedge clk) begin
    contract6 <= contract5;
    tag6      <= tag5;
    payload6  <= payload5;
    if (start5) begin
      placed6 <= placed5;
    end
  end

  // The entry and fields of the last frame that looked the table up stay here until the next
  // one, which is past the overrun check of this frame.
  logic                fields6_clock;
  logic [KEY_BITS-1:0] key6;
  logic [7:0]          seq_id6;
  logic [15:0]         seq_cnt6;
  logic [31:0]         offset6;
  logic                end_seq6;
  logic                vlan6;
  logic [7:0]          set6;
  logic [1:0]          way6;
  logic [GEN_BITS-1:0] generation6;
  logic [63:0]         buffer6;
  logic [31:0]         remaining6;
  logic [31:0]         resume6;

  lro_clock_gate u_fields6_gate (
    .clk       (clk),
    .enable    (read5),
    .scan_en   (scan_en),
    .gated_clk (fields6_clock)
  );

  always_ff @(posedge fields6_clock) begin
    key6        <= key4;
    seq_id6     <= seq_id4;
    seq_cnt6    <= seq_cnt4;
    offset6     <= offset4;
    end_seq6    <= end_seq4;
    vlan6       <= vlan4;
    set6        <= set4;
    way6        <= way5;
    generation6 <= generation5;
    buffer6     <= state5[63:0];
    remaining6  <= state5[95:64];
    resume6     <= state5[127:96];
  end

  assign frame_head = '{
    valid:      head_valid,
    placed:     placed6,
    contract:   contract6,
    key:        key6,
    way:        way6,
    set:        set6,
    generation: generation6,
    seq_id:     seq_id6,
    seq_cnt:    seq_cnt6,
    offset:     offset6,
    end_seq:    end_seq6,
    tag:        tag6
  };

  // PLACEMENT
  // The window bounds are clamped to the data field before the payload start is added.
  logic [5:0]  payload_start6;
  logic [63:0] head_sum;
  logic [63:0] lane0_sum;
  logic [32:0] start_gap;        // resume - ro
  logic [33:0] end_gap;          // resume + remaining - ro
  logic [11:0] start_room;
  logic [11:0] end_room;

  assign payload_start6 = vlan6 ? 6'd56 : 6'd52;
  assign head_sum       = buffer6 + {32'd0, offset6} - {32'd0, resume6};
  assign lane0_sum      = buffer6 + {32'd0, offset6} - {32'd0, resume6} - {58'd0, payload_start6};
  assign start_gap      = {1'b0, resume6} - {1'b0, offset6};
  assign end_gap        = {2'b0, resume6} + {2'b0, remaining6} - {2'b0, offset6};

  always_comb begin
    if (start_gap[32]) begin
      start_room = '0;
    end else if (start_gap[31:0] > 32'(DATA_FIELD)) begin
      start_room = DATA_FIELD;
    end else begin
      start_room = start_gap[11:0];
    end
    if (end_gap[33]) begin
      end_room = '0;
    end else if (end_gap[32:0] > 33'(DATA_FIELD)) begin
      end_room = DATA_FIELD;
    end else begin
      end_room = end_gap[11:0];
    end
  end

  logic        placed7;
  logic        placement_valid;
  logic        placement_clock;
  logic        vlan7;
  logic [63:0] lane0_base7;
  logic [63:0] head_address7;
  logic [11:0] window_start7;
  logic [11:0] window_end7;

  always_ff @(posedge clk) begin
    if (rst) begin
      placement_valid <= 1'b0;
    end else begin
      placement_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    placed7 <= head_valid & placed6;
  end

  lro_clock_gate u_placement_gate (
    .clk       (clk),
    .enable    (head_valid & placed6),
    .scan_en   (scan_en),
    .gated_clk (placement_clock)
  );

  always_ff @(posedge placement_clock) begin
    vlan7         <= vlan6;
    lane0_base7   <= lane0_sum;
    head_address7 <= head_sum;
    window_start7 <= 12'(payload_start6) + start_room;
    window_end7   <= 12'(payload_start6) + end_room;
  end

  assign placement = '{
    valid:         placement_valid,
    placed:        placed7,
    lane0_base:    lane0_base7,
    payload_start: vlan7 ? 6'd56 : 6'd52,
    window_start:  window_start7,
    window_end:    window_end7
  };

  assign head_address = head_address7;

  // FRAME END
  // Frames of three beats or more end at L + 5, after their placement, and the overrun goes
  // with the frame end. Shorter frames end before their lookup is done, so their overrun
  // follows in cycle h + 7. The two checks never fall in the same cycle.
  logic                  ended4;
  logic                  long4;
  logic [BYTES_BITS-1:0] length4;
  logic [BYTES_BITS-1:0] payload_end4;
  logic [BYTES_BITS-1:0] checked_payload;
  logic                  beyond;

  always_ff @(posedge clk) begin
    if (rst) begin
      ended4 <= 1'b0;
    end else begin
      ended4 <= length.valid;
    end
  end

  always_ff @(posedge clk) begin
    long4        <= ~length.one_beat & ~length.two_beats;
    length4      <= length.length;
    payload_end4 <= length.payload;
  end

  assign checked_payload = short6 ? BYTES_BITS'(payload6) : payload_end4;

  assign beyond = (checked_payload > BYTES_BITS'(MAX_DATA_FIELD))
                || (offset6 < resume6)
                || (({2'b0, offset6} + {12'b0, checked_payload})
                    > ({2'b0, resume6} + {2'b0, remaining6}));

  logic end_valid;
  logic end_overrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid     <= 1'b0;
      short_overrun <= 1'b0;
    end else begin
      end_valid     <= ended4;
      short_overrun <= short6 & placed6 & beyond;
    end
  end

  logic [BYTES_BITS-1:0] end_length;
  logic [BYTES_BITS-1:0] end_payload;
  logic                  end_crc;

  always_ff @(posedge clk) begin
    end_length  <= length4;
    end_payload <= payload_end4;
    end_crc     <= crc_ok;
    end_overrun <= long4 & placed6 & beyond;
  end

  assign frame_end = '{
    valid:   end_valid,
    length:  end_length,
    payload: end_payload,
    crc_ok:  end_crc,
    overrun: end_overrun
  };

  // EVENTS
  always_comb begin
    events              = '0;
    events.placed       = head_valid & placed6;
    events.install      = written & ~written_removal;
    events.remove       = written & written_removal;
    events.install_drop = drop_event;
  end

endmodule
