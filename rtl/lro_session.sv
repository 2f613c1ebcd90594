// Session table with its aging, close decisions and descriptor records.
module lro_session
  import lro_pkg::*;
#(
  parameter int NUM_SESSIONS = 40
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  config_t        cfg,
  input  frame_head_t    head,            // cycle h + 6, every frame
  input  logic [63:0]    head_address,    // cycle h + 7, same frame
  input  frame_end_t     frame_end,       // cycle L + 5, every frame
  input  logic           short_overrun,   // cycle h + 7, overrun of a frame of one or two beats
  input  install_close_t install_close,   // cycle w + 2
  output logic           close_valid,     // to lro_order
  output close_record_t  close_record,    // to lro_order
  output logic [5:0]     open_sessions,
  output events_t        events           // opened, crc_error, timeout, overrun
);

  localparam int N         = NUM_SESSIONS;
  localparam int IDLE_BITS = 12;
  localparam int SUM_BITS  = BYTES_BITS + 3;

  // Lowest set bit, by a prefix OR of logarithmic depth.
  function automatic logic [N-1:0] lowest(input logic [N-1:0] request);
    logic [N-1:0] seen;
    seen = request;
    for (int distance = 1; distance < N; distance = distance * 2) begin
      seen = seen | (seen << distance);
    end
    return request & ~(seen << 1);
  endfunction

  // CONFIGURATION
  logic                 timeout_on_q;
  logic                 timeout_one_q;
  logic [IDLE_BITS-1:0] idle_limit_q;    // TIMEOUT - 2, at least 0
  logic [SUM_BITS-1:0]  size_offset_q;   // 2111 - SIZE_LIMIT

  always_ff @(posedge clk) begin
    timeout_on_q  <= cfg.timeout != '0;
    timeout_one_q <= cfg.timeout == 12'd1;
    idle_limit_q  <= (cfg.timeout > 12'd2) ? cfg.timeout - 12'd2 : '0;
    size_offset_q <= SUM_BITS'(MAX_DATA_FIELD - 1) - {3'b000, cfg.size_limit};
  end

  // FRAME END QUEUE
  // An end record can come one cycle ahead of its head, and a contract violator's can
  // come before the previous frame's E, so two are held.
  typedef struct packed {
    logic [BYTES_BITS-1:0] length;
    logic [BYTES_BITS-1:0] payload;
    logic                  crc_ok;
    logic                  overrun;
  } end_record_t;

  end_record_t end_slot_q [2];
  logic        end_held_q;          // slot 0 holds a record
  logic        end_second_q;        // slot 1 holds a record
  end_record_t end_in;
  end_record_t end_now;
  logic        end_pop;
  logic        end_push;
  logic        frame_live_q;
  logic        frame_at_end;

  assign end_in       = '{length: frame_end.length, payload: frame_end.payload,
                          crc_ok: frame_end.crc_ok, overrun: frame_end.overrun};
  assign end_now      = end_held_q ? end_slot_q[0] : end_in;
  assign frame_at_end = frame_live_q & (end_held_q | frame_end.valid);

  // The overrun of a one- or two-beat frame is known only at its E, which is h + 7.
  logic overrun_now;

  assign overrun_now = end_now.overrun | short_overrun;
  assign end_pop      = frame_at_end & end_held_q;
  assign end_push     = frame_end.valid & ~(frame_at_end & ~end_held_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_held_q   <= 1'b0;
      end_second_q <= 1'b0;
    end else if (end_pop) begin
      end_held_q   <= end_second_q | end_push;
      end_second_q <= end_second_q & end_push;
    end else if (end_push) begin
      end_held_q   <= 1'b1;
      end_second_q <= end_held_q;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pop) begin
      end_slot_q[0] <= end_second_q ? end_slot_q[1] : end_in;
      if (end_push) begin
        end_slot_q[1] <= end_in;
      end
    end else if (end_push) begin
      if (end_held_q) begin
        end_slot_q[1] <= end_in;
      end else begin
        end_slot_q[0] <= end_in;
      end
    end
  end

  // TABLE STATE
  logic [N-1:0] open_q;
  logic [N-1:0] live;              // open and not closed at the last E
  logic [N-1:0] match_q;           // key match at S1
  logic [N-1:0] continue_q;        // key match that continues the session at S1
  logic [N-1:0] alloc_q;           // lowest free entry at S1
  logic [N-1:0] pend_timeout_q;
  logic [N-1:0] pend_install_q;
  logic [N-1:0] act_next_q;        // close chosen to act in the next cycle

  logic [N-1:0] key_equal;
  logic [N-1:0] link_equal;        // way and generation
  logic [N-1:0] sequence_equal;    // SEQ_ID and SEQ_CNT
  logic [N-1:0] offset_equal;
  logic [N-1:0] size_hit;
  logic [N-1:0] way_set_hit;
  logic [N-1:0] mark;              // install close registered in this cycle
  logic [N-1:0] idle_reached;
  logic [N-1:0] write_identity;
  logic [N-1:0] write_progress;

  logic [63:0]             entry_address [N];
  logic [BYTES_BITS-1:0]   entry_bytes   [N];
  logic [FRAMES_BITS-1:0]  entry_frames  [N];
  logic [7:0]              entry_set     [N];
  logic [1:0]              entry_way     [N];
  logic [15:0]             entry_tag     [N];

  // FRAME BETWEEN S1 AND E
  logic                frame_s2_q;          // the cycle after the head
  logic                frame_session_q;     // holds an entry of the table
  logic                frame_one_beat_q;
  logic                frame_matched_q;
  logic                frame_extends_q;
  logic                break_install_q;
  logic                break_sequence_q;
  logic                frame_placed_q;
  logic                frame_contract_q;
  logic [KEY_BITS-1:0] frame_key_q;
  logic [1:0]          frame_way_q;
  logic [7:0]          frame_set_q;
  logic [GEN_BITS-1:0] frame_generation_q;
  logic [7:0]          frame_seq_id_q;
  logic [15:0]         frame_seq_cnt_q;
  logic [31:0]         frame_offset_q;
  logic                frame_end_seq_q;
  logic [15:0]         frame_tag_q;
  logic [63:0]         address_q;

  logic         s1_table;
  logic [N-1:0] candidate;
  logic [N-1:0] continues;
  logic [N-1:0] first_free;
  logic [N-1:0] owner;
  logic [N-1:0] lock;
  logic [N-1:0] acting;

  // S1 COMPARE
  // An entry whose close acts in this cycle is left out of the match and counts as free.
  assign s1_table   = head.valid & head.placed & ~head.contract & cfg.aggregate;
  assign candidate  = live & ~acting & key_equal;
  assign continues  = candidate & link_equal & sequence_equal & offset_equal;
  assign first_free = lowest(~live | acting);

  always_ff @(posedge clk) begin
    if (head.valid) begin
      frame_session_q    <= s1_table & ((|candidate) | ~(&(live & ~acting)));
      frame_one_beat_q   <= end_second_q | (end_held_q & ~end_pop);
      frame_placed_q     <= head.placed;
      frame_contract_q   <= head.contract;
      frame_key_q        <= head.key;
      frame_way_q        <= head.way;
      frame_set_q        <= head.set;
      frame_generation_q <= head.generation;
      frame_seq_id_q     <= head.seq_id;
      frame_seq_cnt_q    <= head.seq_cnt;
      frame_offset_q     <= head.offset;
      frame_end_seq_q    <= head.end_seq;
      frame_tag_q        <= head.tag;
    end
    if (s1_table) begin
      match_q          <= candidate;
      continue_q       <= continues;
      alloc_q          <= first_free;
      frame_matched_q  <= |candidate;
      frame_extends_q  <= |continues;
      break_install_q  <= |(candidate & ~link_equal);
      break_sequence_q <= |(candidate & ~sequence_equal);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_live_q <= 1'b0;
      frame_s2_q   <= 1'b0;
    end else begin
      frame_live_q <= head.valid | (frame_live_q & ~frame_at_end);
      frame_s2_q   <= head.valid;
    end
  end

  // OWNERSHIP AND LOCK
  // The entry of the frame is known from S2 on and stays known until the next S1.
  assign owner = match_q | (alloc_q & ~{N{frame_matched_q}});
  assign lock  = {N{frame_live_q & frame_session_q}} & owner;

  // S2
  logic         s2_session;
  logic         load_break;
  logic [N-1:0] used;
  logic [N-1:0] new_session;

  assign s2_session  = frame_s2_q & frame_session_q;
  assign load_break  = s2_session & frame_matched_q & ~frame_extends_q;
  assign used        = {N{s2_session}} & owner;
  assign new_session = used & ~continue_q;

  always_ff @(posedge clk) begin
    if (frame_s2_q & ~frame_contract_q) begin
      address_q <= head_address;
    end
  end

  // E
  logic                 e_session;
  logic                 frame_error;
  logic                 new_size_hit;
  logic [SUM_BITS-1:0]  new_size_sum;
  logic [N-1:0]         e_close;
  logic [N-1:0]         e_size;
  logic [63:0]          frame_address;
  logic [15:0]          next_seq_cnt;
  logic [31:0]          next_offset;
  reason_t              close_reason;

  assign e_session      = frame_at_end & frame_session_q;
  assign frame_error    = ~end_now.crc_ok | overrun_now;
  assign new_size_sum   = {3'b000, end_now.payload} + size_offset_q;
  assign new_size_hit   = ~new_size_sum[SUM_BITS-1];
  assign e_close        = {N{e_session}} & owner
                        & ({N{frame_error | frame_end_seq_q}} | size_hit | (pend_install_q & ~new_session) | mark);
  assign e_size         = {N{e_session & ~frame_error & ~frame_end_seq_q}} & owner & size_hit;
  assign write_progress = {N{e_session}} & owner;
  assign write_identity = write_progress & ~continue_q;
  assign frame_address  = frame_s2_q ? head_address : address_q;
  assign next_seq_cnt   = frame_seq_cnt_q + 16'd1;
  assign next_offset    = frame_offset_q + 32'(end_now.payload);
  assign close_reason   = frame_error ? REASON_ERROR : (frame_end_seq_q ? REASON_END : REASON_INSTALL);

  // ENTRIES
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic                   identity_clk;
    logic                   progress_clk;
    logic [KEY_BITS-1:0]    key;
    logic [GEN_BITS-1:0]    generation;
    logic [1:0]             way;
    logic [7:0]             set;
    logic [7:0]             seq_id;
    logic [15:0]            tag;
    logic [63:0]            address;
    logic [15:0]            seq_cnt;       // expected SEQ_CNT
    logic [31:0]            offset;        // expected relative offset
    logic [BYTES_BITS-1:0]  bytes;
    logic [FRAMES_BITS-1:0] frames;
    logic [IDLE_BITS-1:0]   idle;
    logic [BYTES_BITS-1:0]  base_bytes;
    logic [FRAMES_BITS-1:0] base_frames;
    logic [SUM_BITS-1:0]    extend_size_sum;

    lro_clock_gate u_identity_gate (
      .clk       (clk),
      .enable    (write_identity[i]),
      .scan_en   (scan_en),
      .gated_clk (identity_clk)
    );

    lro_clock_gate u_progress_gate (
      .clk       (clk),
      .enable    (write_progress[i]),
      .scan_en   (scan_en),
      .gated_clk (progress_clk)
    );

    // Session identity, written when a frame opens the session
    always_ff @(posedge identity_clk) begin
      key        <= frame_key_q;
      generation <= frame_generation_q;
      way        <= frame_way_q;
      set        <= frame_set_q;
      seq_id     <= frame_seq_id_q;
      tag        <= frame_tag_q;
      address    <= frame_address;
    end

    // Progress, written at every E of the session
    assign base_bytes  = continue_q[i] ? bytes : '0;
    assign base_frames = continue_q[i] ? frames : '0;

    always_ff @(posedge progress_clk) begin
      seq_cnt <= next_seq_cnt;
      offset  <= next_offset;
      bytes   <= base_bytes + end_now.payload;
      frames  <= base_frames + 1'b1;
    end

    // Size limit, as byte count + 2111 - SIZE_LIMIT >= 0 after this frame. The sum for an
    // extension has no base select in front of it, to keep the E path short.
    assign extend_size_sum = {3'b000, bytes} + {3'b000, end_now.payload} + size_offset_q;
    assign size_hit[i]     = continue_q[i] ? (~extend_size_sum[SUM_BITS-1] | (frames == 8'd254)) : new_size_hit;

    // Match terms
    assign key_equal[i]      = key == head.key;
    assign link_equal[i]     = {way, generation} == {head.way, head.generation};
    assign sequence_equal[i] = {seq_id, seq_cnt} == {head.seq_id, head.seq_cnt};
    assign offset_equal[i]   = offset == head.offset;
    assign way_set_hit[i]    = {way, set} == {install_close.way, install_close.set};

    // Idle count from the last E
    always_ff @(posedge clk) begin
      if (lock[i]) begin
        idle <= '0;
      end else if (live[i] & ~(&idle)) begin
        idle <= idle + 1'b1;
      end
    end

    assign idle_reached[i] = idle >= idle_limit_q;

    assign entry_address[i] = address;
    assign entry_bytes[i]   = bytes;
    assign entry_frames[i]  = frames;
    assign entry_set[i]     = set;
    assign entry_way[i]     = way;
    assign entry_tag[i]     = tag;
  end

  // TIMEOUT AND INSTALL CLOSES
  // A close is pending one cycle before it acts, and the lowest candidate is chosen in that
  // cycle (act_next_q). It acts if its entry is still live, unlocked and pending, and if no
  // other record takes the record register then or is still to come with an earlier or
  // equal ordering time. An install close of a locked entry is made at the frame's E.
  // A close at E clears open_q one cycle late, from e_close_q, to keep the size test out of
  // the path to open_q, so live is the state to use.
  logic         frame_way_set_hit;
  logic         own_early;
  logic         one_beat_late;
  logic         own_late_q;
  logic [N-1:0] e_close_q;
  logic [N-1:0] e_size_q;
  logic         load_session_f;
  logic         x_cancel;
  logic         x_act;
  logic         x_install;
  logic [N-1:0] due;
  logic [N-1:0] open_next;
  logic [N-1:0] act_candidates;

  assign frame_way_set_hit = {frame_way_q, frame_set_q} == {install_close.way, install_close.set};
  assign own_early         = frame_live_q & frame_s2_q & ~frame_session_q & ~frame_contract_q & end_held_q;
  assign one_beat_late     = frame_s2_q & frame_one_beat_q & (frame_session_q | frame_contract_q);
  assign x_cancel          = load_break | load_session_f | own_late_q | own_early | one_beat_late;
  assign acting            = act_next_q & live & ~lock & (pend_timeout_q | pend_install_q) & ~{N{x_cancel}};
  assign x_act             = |acting;
  assign x_install         = |(acting & pend_install_q);

  // A locked entry is matched against the frame's way and set, which it holds from S2 on.
  assign mark = {N{install_close.valid}} & ((lock & {N{frame_way_set_hit}}) | (~lock & live & way_set_hit));
  assign due  = {N{timeout_on_q}} & (live | new_session)
              & ((lock & {N{frame_at_end & timeout_one_q}}) | (~lock & idle_reached));

  assign live           = open_q & ~e_close_q;
  assign open_next      = (live | new_session) & ~acting;
  assign act_candidates = (live | new_session) & ~acting
                        & ((~lock & (pend_timeout_q | pend_install_q | mark)) | due);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q         <= '0;
      pend_timeout_q <= '0;
      pend_install_q <= '0;
      act_next_q     <= '0;
    end else begin
      open_q         <= open_next;
      pend_timeout_q <= due | (pend_timeout_q & ~used);
      pend_install_q <= mark | (pend_install_q & ~new_session);
      act_next_q     <= lowest(act_candidates);
    end
  end

  // FRAME DESCRIPTOR STAGE
  // Loaded at every E. A session close or a frame's own descriptor leaves from here one
  // cycle later, except the own descriptor of a one- or two-beat frame, which leaves at E.
  // A session close is kept one-hot in e_close_q, so the size test has no 40-input OR
  // behind it in the E cycle.
  logic                  placed_now;
  logic [BYTES_BITS-1:0] own_bytes;
  logic [7:0]            own_set;
  logic [1:0]            own_way;
  logic                  own_crc_error;
  logic                  own_overrun;
  reason_t               f_reason_q;
  logic                  f_crc_error_q;
  logic                  f_overrun_q;
  logic [BYTES_BITS-1:0] f_bytes_q;
  logic [7:0]            f_set_q;
  logic [1:0]            f_way_q;
  logic                  f_placed_q;
  logic                  f_contract_q;
  logic [15:0]           f_tag_q;

  assign placed_now    = frame_placed_q & ~frame_contract_q;
  assign own_bytes     = placed_now ? end_now.payload : end_now.length;
  assign own_set       = placed_now ? frame_set_q : '0;
  assign own_way       = placed_now ? frame_way_q : '0;
  assign own_crc_error = placed_now & ~end_now.crc_ok;
  assign own_overrun   = placed_now & overrun_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_late_q <= 1'b0;
      e_close_q  <= '0;
      e_size_q   <= '0;
    end else begin
      own_late_q <= frame_at_end & ~frame_session_q & ~own_early;
      e_close_q  <= e_close;
      e_size_q   <= e_size;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_at_end) begin
      f_reason_q    <= frame_session_q ? close_reason : REASON_SINGLE;
      f_crc_error_q <= own_crc_error;
      f_overrun_q   <= own_overrun;
      f_bytes_q     <= own_bytes;
      f_set_q       <= own_set;
      f_way_q       <= own_way;
      f_placed_q    <= placed_now;
      f_contract_q  <= frame_contract_q;
      f_tag_q       <= frame_tag_q;
    end
  end

  // DESCRIPTOR SELECT
  // The 40:1 select reads the entry of a break at S2, of a frame close one cycle after E
  // and of a timeout or install close in the cycle it acts, never two in one cycle.
  logic                   load_own_late;
  logic                   record_load;
  logic [N-1:0]           select;
  logic [63:0]            select_address;
  logic [BYTES_BITS-1:0]  select_bytes;
  logic [FRAMES_BITS-1:0] select_frames;
  logic [7:0]             select_set;
  logic [1:0]             select_way;
  logic [15:0]            select_tag;
  reason_t                break_reason;
  reason_t                x_reason;
  close_record_t          record_d;
  logic                   record_clk;

  assign load_session_f = |e_close_q;
  assign load_own_late  = own_late_q;
  assign record_load    = load_break | load_session_f | x_act | load_own_late | own_early;
  assign select         = ({N{load_break}} & match_q) | e_close_q | acting;

  always_comb begin
    select_address = '0;
    select_bytes   = '0;
    select_frames  = '0;
    select_set     = '0;
    select_way     = '0;
    select_tag     = '0;
    for (int i = 0; i < N; i++) begin
      select_address = select_address | ({64{select[i]}} & entry_address[i]);
      select_bytes   = select_bytes | ({BYTES_BITS{select[i]}} & entry_bytes[i]);
      select_frames  = select_frames | ({FRAMES_BITS{select[i]}} & entry_frames[i]);
      select_set     = select_set | ({8{select[i]}} & entry_set[i]);
      select_way     = select_way | ({2{select[i]}} & entry_way[i]);
      select_tag     = select_tag | ({16{select[i]}} & entry_tag[i]);
    end
  end

  assign break_reason = break_install_q ? REASON_INSTALL : (break_sequence_q ? REASON_SEQUENCE : REASON_OFFSET);
  assign x_reason     = x_install ? REASON_INSTALL : REASON_TIMEOUT;

  // RECORD
  // Each source is zero when it is not loading, so the fields are plain ORs.
  always_comb begin
    record_d           = '0;
    record_d.address   = select_address
                       | ({64{load_own_late & f_placed_q}} & address_q)
                       | ({64{own_early & placed_now}} & frame_address);
    record_d.bytes     = select_bytes
                       | ({BYTES_BITS{load_own_late}} & f_bytes_q)
                       | ({BYTES_BITS{own_early}} & own_bytes);
    record_d.frames    = select_frames | FRAMES_BITS'(load_own_late | own_early);
    record_d.set       = select_set | ({8{load_own_late}} & f_set_q) | ({8{own_early}} & own_set);
    record_d.way       = select_way | ({2{load_own_late}} & f_way_q) | ({2{own_early}} & own_way);
    record_d.reason    = reason_t'(({3{load_break}} & break_reason)
                       | ({3{x_act}} & x_reason)
                       | ({3{load_session_f | load_own_late}} & ((|e_size_q) ? REASON_SIZE : f_reason_q)));
    record_d.placed    = load_break | load_session_f | x_act
                       | (load_own_late & f_placed_q) | (own_early & placed_now);
    record_d.crc_error = ((load_session_f | load_own_late) & f_crc_error_q) | (own_early & own_crc_error);
    record_d.overrun   = ((load_session_f | load_own_late) & f_overrun_q) | (own_early & own_overrun);
    record_d.contract  = load_own_late & f_contract_q;
    record_d.tag       = select_tag | ({16{load_own_late}} & f_tag_q) | ({16{own_early}} & frame_tag_q);
  end

  lro_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    close_record <= record_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= record_load;
    end
  end

  // EVENTS AND STATUS
  // The open count is summed in groups of eight and then in total, one cycle each.
  localparam int GROUPS = (N + 7) / 8;

  logic [GROUPS*8-1:0] open_padded;
  logic [3:0]          group_open_q [GROUPS];
  logic [5:0]          open_total;
  logic                opened_q;
  logic                crc_error_q;
  logic                overrun_q;
  logic                timeout_q;

  assign open_padded = (GROUPS*8)'(live);

  always_comb begin
    open_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      open_total = open_total + 6'(group_open_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        group_open_q[g] <= '0;
      end else begin
        group_open_q[g] <= 4'($countones(open_padded[8*g +: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opened_q      <= 1'b0;
      crc_error_q   <= 1'b0;
      overrun_q     <= 1'b0;
      timeout_q     <= 1'b0;
      open_sessions <= '0;
    end else begin
      opened_q      <= s2_session & ~frame_extends_q;
      crc_error_q   <= frame_at_end & own_crc_error;
      overrun_q     <= frame_at_end & own_overrun;
      timeout_q     <= x_act & ~x_install;
      open_sessions <= open_total;
    end
  end

  always_comb begin
    events           = '0;
    events.opened    = opened_q;
    events.crc_error = crc_error_q;
    events.overrun   = overrun_q;
    events.timeout   = timeout_q;
  end

  // CHECKS
  logic [4:0] record_sources;

  assign record_sources = {load_break, load_session_f, x_act, load_own_late, own_early};

  a_extend_open : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (used & ~new_session & ~(live & ~acting)) == '0);

  a_one_record : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (record_sources & (record_sources - 5'd1)) == '0);

  a_one_match : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !s1_table || ((candidate & (candidate - 1'b1)) == '0));

  a_end_queue : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(end_push & end_second_q & ~end_pop));

  a_head_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(head.valid & frame_live_q) || frame_at_end);

endmodule
