`timescale 1ns/1ps

package lro_model_pkg;
  import lro_tb_pkg::*;

  localparam int DECIDE_NONE   = 0;
  localparam int DECIDE_SINGLE = 1;
  localparam int DECIDE_EXTEND = 2;
  localparam int DECIDE_OPEN   = 3;
  localparam int DECIDE_BREAK  = 4;

  localparam int CLASS_BREAK = 0;
  localparam int CLASS_FRAME = 1;
  localparam int CLASS_AGING = 2;

  localparam int RING = 64;

  // RECEIVED FRAME
  class model_frame;
    int        id;
    int        h;
    int        last_cycle;            // L, -1 while the frame is still arriving
    bit [15:0] tag;
    bit [511:0] data[$];
    bit [63:0] keep[$];
    int        length;

    // header fields
    bit        vlan;
    int        f;
    int        p;
    bit [15:0] ethertype;
    bit [7:0]  r_ctl;
    bit [7:0]  type_code;
    bit [7:0]  df_ctl;
    bit [7:0]  seq_id;
    bit [23:0] s_id;
    bit [23:0] f_ctl;
    bit [15:0] seq_cnt;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    bit [31:0] ro;
    bit [7:0]  set;
    bit        header_candidate;

    // trailer
    int        fill;
    int        n;
    bit        candidate;
    bit        crc_ok;
    bit        end_sequence;

    bit        contract;

    // lookup at h + 4
    bit        looked_up;
    int        lookup_cycle;
    bit        during_clear;
    bit        hit;
    int        way;
    bit [6:0]  generation;
    bit [63:0] buffer;
    bit [31:0] remaining;
    bit [31:0] resume;
    bit        overrun;

    // session
    int        decision;
    int        entry;
    int        break_reason;
    bit        closes_at_end;         // its session closes at E
    int        end_event;             // E
    bit        ends_done;
    bit        own_done;

    function new(int id, int h, bit [15:0] tag);
      this.id          = id;
      this.h           = h;
      this.tag         = tag;
      last_cycle       = -1;
      length           = 0;
      vlan             = 0;
      f                = 0;
      p                = 0;
      fill             = 0;
      n                = 0;
      candidate        = 0;
      crc_ok           = 0;
      end_sequence     = 0;
      contract         = 0;
      looked_up        = 0;
      lookup_cycle     = -1;
      during_clear     = 0;
      hit              = 0;
      way              = 0;
      generation       = 0;
      buffer           = 0;
      remaining        = 0;
      resume           = 0;
      overrun          = 0;
      decision         = DECIDE_NONE;
      entry            = -1;
      break_reason     = 0;
      closes_at_end    = 0;
      end_event        = -1;
      ends_done        = 0;
      own_done         = 0;
      header_candidate = 0;
    endfunction

    function bit [7:0] byte_at(int index);
      return data[index / 64][8*(index % 64) +: 8];
    endfunction

    function void parse_header();
      int o;
      ethertype = {byte_at(12), byte_at(13)};
      vlan      = ethertype == ETHERTYPE_VLAN;
      if (vlan)
        ethertype = {byte_at(16), byte_at(17)};
      o         = vlan ? 18 : 14;
      f         = o + 14;
      p         = f + 24;
      r_ctl     = byte_at(f);
      s_id      = {byte_at(f + 5), byte_at(f + 6), byte_at(f + 7)};
      type_code = byte_at(f + 8);
      f_ctl     = {byte_at(f + 9), byte_at(f + 10), byte_at(f + 11)};
      seq_id    = byte_at(f + 12);
      df_ctl    = byte_at(f + 13);
      seq_cnt   = {byte_at(f + 14), byte_at(f + 15)};
      ox_id     = {byte_at(f + 16), byte_at(f + 17)};
      rx_id     = {byte_at(f + 18), byte_at(f + 19)};
      ro        = {byte_at(f + 20), byte_at(f + 21), byte_at(f + 22), byte_at(f + 23)};
      set       = set_hash(s_id, ox_id, rx_id);
      fill      = int'(f_ctl[1:0]);
      end_sequence     = f_ctl[19];
      header_candidate = ethertype == ETHERTYPE_FCOE && r_ctl == 8'h01 && type_code == 8'h08 &&
                         df_ctl == 8'h00 && f_ctl[3];
    endfunction

    function void parse_trailer();
      bit [31:0] crc;
      bit [31:0] stored;
      length    = 64 * (data.size() - 1) + $countones(keep[data.size() - 1]);
      n         = length - p - 8 - fill;
      candidate = header_candidate && n >= 1;
      crc_ok    = 0;
      if (length >= f + 8) begin
        crc = 32'hFFFFFFFF;
        for (int index = f; index < length - 8; index++)
          crc = crc32_update(crc, byte_at(index));
        crc    = ~crc;
        stored = {byte_at(length - 5), byte_at(length - 6), byte_at(length - 7), byte_at(length - 8)};
        crc_ok = crc == stored;
      end
    endfunction

    function bit complete();
      return last_cycle >= 0;
    endfunction

    // Long frames always carry payload, so placement is known before the last beat.
    function bit placed();
      if (contract || during_clear || !hit || !looked_up)
        return 0;
      return complete() ? candidate : header_candidate;
    endfunction

    function bit byte_placed(int index);
      longint unsigned position;
      longint unsigned low;
      longint unsigned high;
      int payload_index;
      payload_index = index - p;
      if (payload_index < 0 || payload_index >= MAX_DATA_FIELD)
        return 0;
      if (complete() && payload_index >= n)
        return 0;
      position = longint'(ro) + longint'(payload_index);
      low      = longint'(resume);
      high     = longint'(resume) + longint'(remaining);
      return position >= low && position < high;
    endfunction

    function void compute_overrun();
      longint unsigned low;
      longint unsigned high;
      low     = longint'(resume);
      high    = longint'(resume) + longint'(remaining);
      overrun = n > MAX_DATA_FIELD || longint'(ro) < low || longint'(ro) + longint'(n) > high;
    endfunction

    function bit has_own();
      return decision == DECIDE_NONE || decision == DECIDE_SINGLE;
    endfunction

    // cycle in which the own descriptor reaches the ordering unit
    function int own_handover();
      return data.size() <= 2 && !contract ? end_event : end_event + 1;
    endfunction

    function bit [63:0] first_address();
      return buffer + 64'(ro) - 64'(resume);
    endfunction

    function bit [63:0] lane0_address(int beat);
      return buffer + 64'(ro) - 64'(resume) + 64'(64 * beat) - 64'(p);
    endfunction
  endclass

  // SESSION ENTRY
  class model_session;
    bit        open;
    bit [23:0] s_id;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    int        way;
    bit [7:0]  set;
    bit [6:0]  generation;
    bit [7:0]  seq_id;
    bit [15:0] expected_cnt;
    bit [31:0] expected_ro;
    longint    byte_count;
    int        frame_count;
    bit [63:0] address;
    bit [15:0] tag;
    int        last_end;              // e
    int        lock_frame;            // frame id between S1 and E, -1 when free
    bit        install_pending;
    int        install_due;
    bit        install_at_end;        // held in cycle w + 2, so the install close waits for E
    bit        crc_error;
    bit        overrun;
    int        frame_ids[$];

    function new();
      open            = 0;
      lock_frame      = -1;
      install_pending = 0;
      install_due     = 0;
      install_at_end  = 0;
      last_end        = 0;
      byte_count      = 0;
      frame_count     = 0;
    endfunction
  endclass

  // EXPECTED DESCRIPTOR
  class model_descriptor;
    bit [127:0] data;
    int         order_time;           // ordering time
    int         kind;                 // break, frame close, timeout or install close
    int         entry;
    int         event_cycle;          // closing event
    bit         written;
    int         frame_ids[$];
    string      origin;

    function bit precedes(model_descriptor other);
      if (order_time != other.order_time)
        return order_time < other.order_time;
      if (kind != other.kind)
        return kind < other.kind;
      return entry < other.entry;
    endfunction
  endclass

  // TABLE WAY AND SET
  class model_way;
    bit        valid;
    bit [23:0] s_id;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    bit [6:0]  generation;
    bit [63:0] buffer;
    bit [31:0] remaining;
    bit [31:0] resume;
  endclass

  class model_write;
    int         last_beat;            // a
    int         write_cycle;          // a + 2 or a + 3
    bit         install;
    int         way;
    bit [7:0]   set;
    bit [127:0] header;
    bit [127:0] state;
  endclass

  typedef struct {
    bit         valid;
    bit         maybe;
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit [63:0]  user;
    bit         dest;
  } pay_beat_t;

  // REFERENCE MODEL
  class lro_model;
    int num_sessions;
    int errors;
    bit trace;
    int max_reports;
    int cycle;
    bit hold_reports;                 // errors are kept in held_reports instead of printed
    string held_reports[$];

    // configuration
    bit     cfg_enable;
    int     cfg_timeout;
    int     cfg_size_limit;
    bit     status_reset_seen;

    // core reset
    bit     reset_active;             // rst_n low at the port
    int     reset_assert;             // A
    int     reset_release;            // R
    bit     state_cleared;
    bit     clear_running;
    int     clear_done;               // first cycle with xi_ready high after the clear
    bit     drop_to_last;
    bit     released_once;
    bit     release_valid;            // a beat in the release window
    bit     release_idle;             // an idle cycle in the release window

    // receive
    model_frame frames[$];
    model_frame current;
    int     last_start;
    int     next_id;
    model_frame ring_frame[RING];
    int     ring_beat[RING];
    int     ring_cycle[RING];
    int     coverage[int];            // descriptors per frame id, filled when taken
    int     frame_start[int];

    // table and install link
    model_way table_ways[TABLE_WAYS][TABLE_SETS];
    model_write writes[$];
    model_write recent_writes[$];
    bit     xi_expect_state;
    bit [127:0] xi_header;
    int     xi_block_until;

    // sessions
    model_session sessions[$];
    int     chosen;                   // timeout or install close chosen to act in the next cycle
    int     held_back;                // closes held back for a frame's descriptor

    // descriptors
    model_descriptor queue[$];
    model_descriptor last_taken;
    int     outstanding;              // written and not taken
    bit     lost_pending;
    int     taken_total;

    // counters
    bit [31:0] counters[NUM_COUNTERS];
    bit [31:0] history[RING*4][NUM_COUNTERS + 1];

    // latency
    int     latency_max;
    int     latency_count;

    function new(int num_sessions);
      this.num_sessions = num_sessions;
      errors        = 0;
      max_reports   = 30;
      hold_reports  = 0;
      cycle         = 0;
      next_id       = 0;
      last_taken    = null;
      taken_total   = 0;
      latency_max   = -1;
      latency_count = 0;
      released_once = 0;
      state_cleared = 0;
      release_valid = 0;
      release_idle  = 0;
      chosen        = -1;
      held_back     = 0;
      clear_running = 0;
      clear_done    = 0;
      trace         = 0;
      reset_active  = 1;
      reset_assert  = 0;
      reset_release = -1;
      for (int way = 0; way < TABLE_WAYS; way++)
        for (int set = 0; set < TABLE_SETS; set++)
          table_ways[way][set] = new();
      for (int slot = 0; slot < RING; slot++) begin
        ring_frame[slot] = null;
        ring_cycle[slot] = -1000;
        ring_beat[slot]  = 0;
      end
      for (int slot = 0; slot < RING*4; slot++)
        for (int counter = 0; counter <= NUM_COUNTERS; counter++)
          history[slot][counter] = 0;
      resize_sessions(num_sessions);
      clear_state();
      reset_config();
    endfunction

    function void resize_sessions(int count);
      model_session entry;
      num_sessions = count;
      sessions.delete();
      for (int index = 0; index < count; index++) begin
        entry = new();
        sessions.push_back(entry);
      end
    endfunction

    function void fail(string message);
      errors++;
      if (hold_reports)
        held_reports.push_back($sformatf("ERROR cycle %0d: %s", cycle, message));
      else if (errors <= max_reports)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // TWIN
    // A second model for a configuration write whose order against one frame is free. It is
    // copied at a quiet point, when no frame, session, descriptor or table write is in flight,
    // so the frames, sessions and descriptor queue start empty in the copy.
    function lro_model twin();
      lro_model copy;
      if (!quiet())
        fail("model: twin taken while frames, sessions, descriptors or table writes are in flight");
      copy = new(num_sessions);
      copy.errors            = errors;
      copy.trace             = trace;
      copy.max_reports       = max_reports;
      copy.cycle             = cycle;
      copy.cfg_enable        = cfg_enable;
      copy.cfg_timeout       = cfg_timeout;
      copy.cfg_size_limit    = cfg_size_limit;
      copy.status_reset_seen = status_reset_seen;
      copy.reset_active      = reset_active;
      copy.reset_assert      = reset_assert;
      copy.reset_release     = reset_release;
      copy.state_cleared     = state_cleared;
      copy.clear_running     = clear_running;
      copy.clear_done        = clear_done;
      copy.drop_to_last      = drop_to_last;
      copy.released_once     = released_once;
      copy.release_valid     = release_valid;
      copy.release_idle      = release_idle;
      copy.last_start        = last_start;
      copy.next_id           = next_id;
      copy.ring_frame        = ring_frame;
      copy.ring_beat         = ring_beat;
      copy.ring_cycle        = ring_cycle;
      copy.coverage          = coverage;
      copy.frame_start       = frame_start;
      for (int way = 0; way < TABLE_WAYS; way++)
        for (int set = 0; set < TABLE_SETS; set++) begin
          copy.table_ways[way][set].valid      = table_ways[way][set].valid;
          copy.table_ways[way][set].s_id       = table_ways[way][set].s_id;
          copy.table_ways[way][set].ox_id      = table_ways[way][set].ox_id;
          copy.table_ways[way][set].rx_id      = table_ways[way][set].rx_id;
          copy.table_ways[way][set].generation = table_ways[way][set].generation;
          copy.table_ways[way][set].buffer     = table_ways[way][set].buffer;
          copy.table_ways[way][set].remaining  = table_ways[way][set].remaining;
          copy.table_ways[way][set].resume     = table_ways[way][set].resume;
        end
      copy.recent_writes     = recent_writes;
      copy.xi_expect_state   = xi_expect_state;
      copy.xi_header         = xi_header;
      copy.xi_block_until    = xi_block_until;
      copy.chosen            = chosen;
      copy.held_back         = held_back;
      copy.last_taken        = last_taken;
      copy.outstanding       = outstanding;
      copy.lost_pending      = lost_pending;
      copy.taken_total       = taken_total;
      copy.counters          = counters;
      copy.history           = history;
      copy.latency_max       = latency_max;
      copy.latency_count     = latency_count;
      return copy;
    endfunction

    function void reset_config();
      cfg_enable        = 1;
      cfg_timeout       = 'h400;
      cfg_size_limit    = 'h10000;
      status_reset_seen = 1;
      for (int counter = 0; counter < NUM_COUNTERS; counter++)
        counters[counter] = 0;
    endfunction

    function void clear_state();
      frames.delete();
      current         = null;
      last_start      = -1000;
      writes.delete();
      recent_writes.delete();
      xi_expect_state = 0;
      xi_block_until  = -1;
      for (int index = 0; index < sessions.size(); index++) begin
        sessions[index] = new();
      end
      for (int slot = 0; slot < RING; slot++)
        ring_frame[slot] = null;
      queue.delete();
      last_taken   = null;
      outstanding  = 0;
      lost_pending = 0;
      drop_to_last = 1;
      chosen       = -1;
      for (int way = 0; way < TABLE_WAYS; way++)
        for (int set = 0; set < TABLE_SETS; set++)
          table_ways[way][set].valid = 0;
    endfunction

    // RESET WINDOWS
    // Outputs in the three cycles after the core reset asserts may still show work in flight.
    function bit in_assert_window(int t);
      return reset_active && t >= reset_assert && t < reset_assert + 3;
    endfunction

    function bit core_idle(int t);
      return reset_active && t >= reset_assert + 3;
    endfunction

    // EXPECTED OUTPUTS
    function int expected_xi_ready(int t);
      if (in_assert_window(t))
        return 2;
      if (reset_active)
        return 0;
      if (clear_running) begin
        if (t < reset_release + TABLE_SETS)
          return 0;
        if (t <= reset_release + TABLE_SETS + 9)
          return 2;
        return 1;
      end
      if (t <= xi_block_until)
        return 0;
      return 1;
    endfunction

    function void observe_xi_ready(int t, logic ready);
      if (clear_running && !reset_active && ready === 1'b1 && t >= reset_release + TABLE_SETS) begin
        clear_running = 0;
        clear_done    = t;
      end
    endfunction

    function pay_beat_t expected_pay(int t);
      pay_beat_t beat;
      model_frame frame;
      int slot;
      int index;
      beat       = '{default: 0};
      slot       = (t - PAY_DELAY) % RING;
      if (t - PAY_DELAY < 0 || ring_cycle[slot] != t - PAY_DELAY || ring_frame[slot] == null)
        return beat;
      if (core_idle(t))
        return beat;
      frame      = ring_frame[slot];
      index      = ring_beat[slot];
      beat.valid = 1;
      beat.maybe = in_assert_window(t);
      beat.data  = frame.data[index];
      beat.last  = frame.complete() && index == frame.data.size() - 1;
      if (frame.placed()) begin
        beat.dest = 1;
        beat.user = frame.lane0_address(index);
        for (int lane = 0; lane < 64; lane++)
          beat.keep[lane] = frame.byte_placed(64*index + lane);
        if (beat.keep != 0)
          check_remove_bound(frame, t);
      end else begin
        beat.keep = frame.keep[index];
      end
      return beat;
    endfunction

    // A placed beat carrying the old contents of a way must leave within the bound after the install.
    function void check_remove_bound(model_frame frame, int t);
      foreach (recent_writes[index]) begin
        if (recent_writes[index].way == frame.way && recent_writes[index].set == frame.set &&
            recent_writes[index].write_cycle > frame.lookup_cycle &&
            t > recent_writes[index].last_beat + REMOVE_BOUND)
          fail($sformatf("frame %0d placed with old contents at cycle %0d, install last beat at %0d",
                         frame.id, t, recent_writes[index].last_beat));
      end
    endfunction

    // DESCRIPTOR TAKE
    // The latency bound applies when desc_ready stayed high from the closing event on and every
    // descriptor ahead had been taken by then.
    function void take(int t, bit [127:0] data, int presented, int last_ready_low, int previous_take);
      model_descriptor head;
      int latency;
      head = null;
      for (int index = 0; index < queue.size(); index++)
        if (queue[index].written) begin
          head = queue[index];
          if (data !== head.data)
            for (int later = index + 1; later < queue.size(); later++)
              if (queue[later].written && queue[later].data === data) begin
                fail($sformatf("descriptor out of order: %s (ordering time %0d) taken before %s (ordering time %0d)\n      waiting  %s",
                               queue[later].origin, queue[later].order_time, head.origin, head.order_time,
                               describe(head.data)));
                head  = queue[later];
                index = later;
                break;
              end
          queue.delete(index);
          break;
        end
      if (head == null) begin
        fail($sformatf("unexpected descriptor %s", describe(data)));
        return;
      end
      counters[CNT_DESCRIPTORS]++;
      taken_total++;
      outstanding--;
      if (data !== head.data)
        fail($sformatf("descriptor mismatch (%s, ordering time %0d)\n      expected %s\n      seen     %s",
                       head.origin, head.order_time, describe(head.data), describe(data)));
      foreach (head.frame_ids[index]) begin
        if (coverage.exists(head.frame_ids[index]))
          coverage[head.frame_ids[index]]++;
        else
          coverage[head.frame_ids[index]] = 1;
      end
      latency = presented - head.event_cycle;
      if (data !== head.data) begin
        last_taken = head;
        return;
      end
      if (previous_take > head.event_cycle && presented > head.event_cycle + DESC_LATENCY &&
          presented > previous_take + 1)
        fail($sformatf("descriptor (%s) waiting behind another presented in cycle %0d, closing event %0d, one ahead taken in %0d",
                       head.origin, presented, head.event_cycle, previous_take));
      if (last_ready_low < head.event_cycle && previous_take <= head.event_cycle) begin
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > DESC_LATENCY)
          fail($sformatf("descriptor (%s) presented %0d cycles after its closing event at %0d",
                         head.origin, latency, head.event_cycle));
      end
      last_taken = head;
      if (trace)
        $display("model %0d: taken %s presented %0d", t, head.origin, presented);
    endfunction

    function string describe(bit [127:0] data);
      return $sformatf("addr=%h bytes=%0d frames=%0d set=%0d way=%0d reason=%0d placed=%0b crc=%0b ovr=%0b lost=%0b contract=%0b tag=%h",
                       data[63:0], data[85:64], data[93:86], data[101:94], data[103:102], data[106:104],
                       data[107], data[108], data[109], data[110], data[111], data[127:112]);
    endfunction

    function bit [127:0] peek(output bit found);
      found = 0;
      foreach (queue[index])
        if (queue[index].written) begin
          found = 1;
          return queue[index].data;
        end
      return '0;
    endfunction

    // what a register holds now, for runs without the design
    function bit [31:0] register_value(bit [7:0] index);
      int counter;
      counter = counter_slot(index);
      if (counter >= 0)
        return counters[counter];
      if (index == REG_SESSIONS)
        return 32'(open_sessions());
      if (index == REG_STATUS)
        return {30'd0, clear_running, status_reset_seen};
      return config_value(index);
    endfunction

    function int pending_descriptors();
      return queue.size();
    endfunction

    function int open_sessions();
      int count;
      count = 0;
      foreach (sessions[index])
        if (sessions[index].open)
          count++;
      return count;
    endfunction

    function bit quiet();
      return frames.size() == 0 && current == null && queue.size() == 0 && open_sessions() == 0 &&
             writes.size() == 0;
    endfunction

    // DESCRIPTOR CREATION
    function void add_descriptor(model_descriptor item);
      int position;
      if (last_taken != null && item.precedes(last_taken))
        fail($sformatf("descriptor (%s, ordering time %0d) belongs before one already taken (%s, %0d)",
                       item.origin, item.order_time, last_taken.origin, last_taken.order_time));
      position = queue.size();
      for (int index = 0; index < queue.size(); index++)
        if (item.precedes(queue[index])) begin
          position = index;
          break;
        end
      queue.insert(position, item);
    endfunction

    function void session_descriptor(int entry, int reason, int order_time, int kind, int event_cycle, string origin);
      model_descriptor item;
      model_session    session;
      session                 = sessions[entry];
      item                    = new();
      item.data               = '0;
      item.data[63:0]         = session.address;
      item.data[85:64]        = 22'(session.byte_count);
      item.data[93:86]        = 8'(session.frame_count);
      item.data[101:94]       = session.set;
      item.data[103:102]      = 2'(session.way);
      item.data[106:104]      = 3'(reason);
      item.data[107]          = 1;
      item.data[108]          = session.crc_error;
      item.data[109]          = session.overrun;
      item.data[127:112]      = session.tag;
      item.order_time         = order_time;
      item.kind               = kind;
      item.entry              = entry;
      item.event_cycle        = event_cycle;
      item.written            = 0;
      item.origin             = $sformatf("%s of entry %0d", origin, entry);
      item.frame_ids          = session.frame_ids;
      add_descriptor(item);
      if (trace)
        $display("model %0d: %s time %0d: %s", cycle, item.origin, order_time, describe(item.data));
      session.open            = 0;
      session.install_pending = 0;
      session.install_at_end  = 0;
      session.frame_ids.delete();
    endfunction

    function void own_descriptor(model_frame frame);
      model_descriptor item;
      item            = new();
      item.data       = '0;
      if (frame.placed()) begin
        item.data[63:0]    = frame.first_address();
        item.data[85:64]   = 22'(frame.n);
        item.data[101:94]  = frame.set;
        item.data[103:102] = 2'(frame.way);
        item.data[107]     = 1;
        item.data[108]     = !frame.crc_ok;
        item.data[109]     = frame.overrun;
      end else begin
        item.data[85:64]   = 22'(frame.length);
        item.data[111]     = frame.contract;
      end
      item.data[93:86]     = 8'd1;
      item.data[106:104]   = 3'(REASON_SINGLE);
      item.data[127:112]   = frame.tag;
      item.order_time      = frame.last_cycle + 7;
      item.kind            = CLASS_FRAME;
      item.entry           = 0;
      item.event_cycle     = frame.last_cycle;
      item.written         = 0;
      item.origin          = $sformatf("own descriptor of frame %0d", frame.id);
      item.frame_ids.push_back(frame.id);
      add_descriptor(item);
      if (trace)
        $display("model %0d: %s time %0d: %s", cycle, item.origin, item.order_time, describe(item.data));
    endfunction

    // A descriptor written while REORDER_DEPTH are held, the one on desc_data included, is lost.
    function void write_descriptors(int t);
      for (int index = 0; index < queue.size(); index++) begin
        if (queue[index].order_time != t || queue[index].written)
          continue;
        if (outstanding >= REORDER_DEPTH) begin
          if (trace)
            $display("model %0d: lost %s", t, queue[index].origin);
          foreach (queue[index].frame_ids[item])
            frame_start.delete(queue[index].frame_ids[item]);
          queue.delete(index);
          index--;
          counters[CNT_DESC_LOST]++;
          lost_pending = 1;
          continue;
        end
        queue[index].written = 1;
        outstanding++;
        if (lost_pending) begin
          queue[index].data[110] = 1;
          lost_pending           = 0;
        end
      end
    endfunction

    // SESSION UPDATES
    function void open_session(int entry, model_frame frame);
      model_session session;
      session                 = sessions[entry];
      session.open            = 1;
      session.s_id            = frame.s_id;
      session.ox_id           = frame.ox_id;
      session.rx_id           = frame.rx_id;
      session.way             = frame.way;
      session.set             = frame.set;
      session.generation      = frame.generation;
      session.seq_id          = frame.seq_id;
      session.expected_cnt    = frame.seq_cnt + 16'd1;
      session.expected_ro     = frame.ro;
      session.byte_count      = 0;
      session.frame_count     = 1;
      session.address         = frame.first_address();
      session.tag             = frame.tag;
      session.install_pending = 0;
      session.install_at_end  = 0;
      session.crc_error       = 0;
      session.overrun         = 0;
      session.frame_ids.delete();
      session.frame_ids.push_back(frame.id);
      counters[CNT_OPENED]++;
    endfunction

    function model_frame frame_started(int h);
      foreach (frames[index])
        if (frames[index].h == h)
          return frames[index];
      return null;
    endfunction

    // CORE RESET
    // Called before the outputs of a cycle are judged, so that the cycle in which the
    // reset is first sampled already counts to the window in which the outputs may fall.
    function void note_reset(int t, logic rst_n);
      cycle = t;
      if (rst_n !== 1'b1) begin
        if (!reset_active) begin
          reset_active = 1;
          reset_assert = t;
        end
        if (t >= reset_assert + 3 && !state_cleared) begin
          clear_state();
          reset_config();
          state_cleared = 1;
        end
      end else if (reset_active) begin
        reset_active  = 0;
        reset_release = t;
        clear_running = 1;
        released_once = 1;
        if (!state_cleared) begin
          clear_state();
          reset_config();
        end
        state_cleared = 0;
        drop_to_last  = 1;
        release_valid = 0;
        release_idle  = 0;
      end
    endfunction

    // CYCLE STEP
    function void step(int t, logic rst_n, logic rx_tvalid, logic [511:0] rx_tdata, logic [63:0] rx_tkeep,
                       logic rx_tlast, logic [15:0] rx_tuser, logic xi_valid, logic [127:0] xi_data,
                       logic xi_first, logic xi_ready);
      cycle = t;
      note_reset(t, rst_n);
      if (reset_active) begin
        if (t < reset_assert + 3)
          internal_events(t);
        snapshot(t);
        return;
      end

      receive(t, rx_tvalid, rx_tdata, rx_tkeep, rx_tlast, rx_tuser);
      if (xi_valid === 1'b1 && xi_ready === 1'b1)
        install_beat(t, xi_data, xi_first);
      internal_events(t);
      snapshot(t);
    endfunction

    function void receive(int t, logic rx_tvalid, logic [511:0] rx_tdata, logic [63:0] rx_tkeep, logic rx_tlast,
                          logic [15:0] rx_tuser);
      model_frame frame;

      // The release acts somewhere in its first six cycles. The bench keeps the link either
      // idle for all of them or inside one frame that runs past them, so that the beats to
      // drop are known.
      if (t < reset_release + 6) begin
        if (rx_tvalid === 1'b1)
          release_valid = 1;
        else
          release_idle = 1;
        if (rx_tvalid === 1'b1 && rx_tlast === 1'b1)
          fail("bench: a frame ends within the reset release window");
        if (release_valid && release_idle)
          fail("bench: the link is neither idle nor inside one frame across the reset release");
        if (t == reset_release + 5 && !release_valid)
          drop_to_last = 0;
        return;
      end
      if (drop_to_last) begin
        if (rx_tvalid !== 1'b1 || rx_tlast === 1'b1)
          drop_to_last = 0;
        return;
      end
      if (rx_tvalid !== 1'b1)
        return;

      if (current == null) begin
        frame          = new(next_id, t, rx_tuser);
        next_id++;
        frame.contract = t == last_start + 1;
        last_start     = t;
        current        = frame;
        frames.push_back(frame);
        frame_start[frame.id] = t;
        if (frame.contract)
          counters[CNT_CONTRACT]++;
      end
      frame = current;
      frame.data.push_back(rx_tdata);
      frame.keep.push_back(rx_tkeep);
      ring_frame[t % RING] = frame;
      ring_beat[t % RING]  = frame.data.size() - 1;
      ring_cycle[t % RING] = t;
      if (frame.data.size() == 1)
        frame.parse_header();
      if (rx_tlast === 1'b1) begin
        frame.last_cycle = t;
        frame.parse_trailer();
        frame.end_event  = frame.h + 7 > t + 5 ? frame.h + 7 : t + 5;
        if (trace)
          $display("model %0d: frame %0d h %0d L %0d len %0d candidate %0b n %0d crc %0b end %0b contract %0b tag %h",
                   t, frame.id, frame.h, t, frame.length, frame.candidate, frame.n, frame.crc_ok, frame.end_sequence,
                   frame.contract, frame.tag);
        current          = null;
        counters[CNT_RX_FRAMES]++;
        if (frame.candidate)
          counters[CNT_CANDIDATES]++;
        if (frame.looked_up) begin
          frame.compute_overrun();
          if (frame.placed())
            counters[CNT_PLACED]++;
        end
      end
    endfunction

    function void install_beat(int t, bit [127:0] beat, logic first);
      bit [23:0] s_id;
      bit [15:0] ox_id;
      bit [15:0] rx_id;
      bit        set_ok;
      int        opcode;
      s_id   = beat[55:32];
      ox_id  = beat[31:16];
      rx_id  = beat[15:0];
      set_ok = beat[71:64] == set_hash(s_id, ox_id, rx_id);
      opcode = int'(beat[75:74]);
      if (first === 1'b1) begin
        if (xi_expect_state) begin
          counters[CNT_DROPS]++;
          xi_expect_state = 0;
        end
        if (opcode == 1) begin
          xi_expect_state = 1;
          xi_header       = beat;
        end else if (opcode == 2 && set_ok) begin
          schedule_write(t, 0, beat, '0);
        end else begin
          counters[CNT_DROPS]++;
        end
      end else begin
        if (!xi_expect_state) begin
          counters[CNT_DROPS]++;
        end else begin
          xi_expect_state = 0;
          s_id   = xi_header[55:32];
          ox_id  = xi_header[31:16];
          rx_id  = xi_header[15:0];
          if (xi_header[71:64] == set_hash(s_id, ox_id, rx_id))
            schedule_write(t, 1, xi_header, beat);
          else
            counters[CNT_DROPS]++;
        end
      end
    endfunction

    function void schedule_write(int t, bit install, bit [127:0] header, bit [127:0] state);
      model_write item;
      if (trace)
        $display("model %0d: %s way %0d set %0d", t, install ? "install" : "remove", header[73:72], header[71:64]);
      item             = new();
      item.last_beat   = t;
      item.install     = install;
      item.header      = header;
      item.state       = state;
      item.way         = int'(header[73:72]);
      item.set         = header[71:64];
      item.write_cycle = frame_started(t - 2) != null ? t + 3 : t + 2;
      xi_block_until   = item.write_cycle;
      writes.push_back(item);
    endfunction

    function void internal_events(int t);
      model_frame frame;

      // table writes
      for (int index = 0; index < writes.size(); index++) begin
        if (writes[index].write_cycle != t)
          continue;
        apply_write(writes[index]);
        recent_writes.push_back(writes[index]);
      end
      while (recent_writes.size() > 0 && recent_writes[0].last_beat + 200 < t)
        recent_writes.pop_front();

      // lookup at h + 4
      frame = frame_started(t - 4);
      if (frame != null)
        lookup(frame, t);

      // S2, then E, which is the same cycle for frames of one or two beats
      frame = frame_started(t - 7);
      if (frame != null && !frame.contract)
        decision(frame, t);
      mark_install_closes(t);
      foreach (frames[index])
        if (frames[index].end_event == t && !frames[index].ends_done)
          frame_end(frames[index], t);

      // The close chosen in the last cycle acts before S1, so its entry is free for that frame.
      aging(t);

      // choose the close of the next cycle, then S1, which can take the chosen entry
      choose(t);
      frame = frame_started(t - 6);
      if (frame != null && !frame.contract) begin
        compare(frame, t);
        show_decision(frame, t);
        if (chosen >= 0 && frame.entry == chosen)
          chosen = -1;
      end

      // own descriptors at L + 7
      foreach (frames[index])
        if (frames[index].complete() && frames[index].last_cycle + 7 == t && !frames[index].own_done) begin
          frames[index].own_done = 1;
          if (frames[index].decision == DECIDE_NONE || frames[index].decision == DECIDE_SINGLE)
            own_descriptor(frames[index]);
        end

      write_descriptors(t);

      for (int index = 0; index < writes.size(); index++)
        if (writes[index].write_cycle + 2 < t) begin
          writes.delete(index);
          index--;
        end

      // retire frames
      for (int index = 0; index < frames.size(); index++) begin
        frame = frames[index];
        if (frame.complete() && t > frame.last_cycle + PAY_DELAY + 1 && t > frame.end_event + 1 &&
            t > frame.last_cycle + 8) begin
          frames.delete(index);
          index--;
        end
      end

    endfunction

    function void apply_write(model_write item);
      model_way target;
      target = table_ways[item.way][item.set];
      if (item.install) begin
        target.valid      = 1;
        target.rx_id      = item.header[15:0];
        target.ox_id      = item.header[31:16];
        target.s_id       = item.header[55:32];
        target.generation = item.header[62:56];
        target.buffer     = item.state[63:0];
        target.remaining  = item.state[95:64];
        target.resume     = item.state[127:96];
        counters[CNT_INSTALLS]++;
      end else begin
        target.valid = 0;
        counters[CNT_REMOVES]++;
      end
    endfunction

    // An install close acts three cycles after the write and is chosen one cycle ahead, so
    // the sessions are marked after S2 of cycle w + 2. No frame has its S2 in w + 3 with a
    // lookup before the write, so no later session needs the mark. A session that a frame
    // holds in w + 2 closes at that frame's E, and S1 of w + 2 adds its frame in compare.
    function void mark_install_closes(int t);
      foreach (writes[index]) begin
        if (writes[index].write_cycle + 2 != t)
          continue;
        foreach (sessions[entry])
          if (sessions[entry].open && sessions[entry].way == writes[index].way &&
              sessions[entry].set == writes[index].set && !sessions[entry].install_pending) begin
            sessions[entry].install_pending = 1;
            sessions[entry].install_due     = writes[index].write_cycle + 3;
            sessions[entry].install_at_end  = sessions[entry].lock_frame >= 0;
          end
      end
    endfunction

    function void lookup(model_frame frame, int t);
      model_way candidate;
      frame.looked_up    = 1;
      frame.lookup_cycle = t;
      frame.during_clear = clear_running;
      frame.hit          = 0;
      for (int way = 0; way < TABLE_WAYS; way++) begin
        candidate = table_ways[way][frame.set];
        if (candidate.valid && candidate.s_id == frame.s_id && candidate.ox_id == frame.ox_id &&
            candidate.rx_id == frame.rx_id) begin
          frame.hit        = 1;
          frame.way        = way;
          frame.generation = candidate.generation;
          frame.buffer     = candidate.buffer;
          frame.remaining  = candidate.remaining;
          frame.resume     = candidate.resume;
          break;
        end
      end
      if (frame.complete()) begin
        frame.compute_overrun();
        if (frame.placed())
          counters[CNT_PLACED]++;
      end
      if (trace)
        $display("model %0d: lookup frame %0d set %0d hit %0b way %0d gen %0d clear %0b", t, frame.id, frame.set,
                 frame.hit, frame.way, frame.generation, frame.during_clear);
    endfunction

    function void compare(model_frame frame, int t);
      model_session session;
      int entry;
      if (!frame.placed() || !cfg_enable)
        return;
      entry = -1;
      foreach (sessions[index]) begin
        session = sessions[index];
        if (session.open && session.s_id == frame.s_id && session.ox_id == frame.ox_id &&
            session.rx_id == frame.rx_id) begin
          entry = index;
          break;
        end
      end
      if (entry >= 0) begin
        session            = sessions[entry];
        session.lock_frame = frame.id;
        frame.entry        = entry;
        if (session.install_pending && session.install_due == t + 1)
          session.install_at_end = 1;
        if (session.way != frame.way || session.generation != frame.generation) begin
          frame.decision     = DECIDE_BREAK;
          frame.break_reason = REASON_INSTALL;
        end else if (session.seq_id != frame.seq_id || session.expected_cnt != frame.seq_cnt) begin
          frame.decision     = DECIDE_BREAK;
          frame.break_reason = REASON_SEQUENCE;
        end else if (session.expected_ro != frame.ro) begin
          frame.decision     = DECIDE_BREAK;
          frame.break_reason = REASON_OFFSET;
        end else begin
          frame.decision     = DECIDE_EXTEND;
        end
        return;
      end
      foreach (sessions[index])
        if (!sessions[index].open && sessions[index].lock_frame < 0) begin
          entry = index;
          break;
        end
      if (entry < 0) begin
        frame.decision = DECIDE_SINGLE;
        return;
      end
      sessions[entry].lock_frame = frame.id;
      frame.entry                = entry;
      frame.decision             = DECIDE_OPEN;
    endfunction

    function void show_decision(model_frame frame, int t);
      if (trace)
        $display("model %0d: S1 frame %0d decision %0d entry %0d reason %0d", t, frame.id, frame.decision, frame.entry,
                 frame.break_reason);
    endfunction

    function void decision(model_frame frame, int t);
      model_session session;
      if (frame.entry < 0)
        return;
      session = sessions[frame.entry];
      case (frame.decision)
        DECIDE_EXTEND: begin
          if (!session.open)
            fail($sformatf("model: frame %0d extends closed entry %0d", frame.id, frame.entry));
          session.frame_count++;
          session.expected_cnt = frame.seq_cnt + 16'd1;
          session.frame_ids.push_back(frame.id);
        end
        DECIDE_BREAK: begin
          session_descriptor(frame.entry, frame.break_reason, t, CLASS_BREAK, frame.h, "break");
          open_session(frame.entry, frame);
        end
        DECIDE_OPEN: begin
          open_session(frame.entry, frame);
        end
        default: ;
      endcase
    endfunction

    function void frame_end(model_frame frame, int t);
      model_session session;
      frame.ends_done = 1;
      if (!frame.placed())
        return;
      if (!frame.crc_ok)
        counters[CNT_CRC_ERRORS]++;
      if (frame.overrun)
        counters[CNT_OVERRUNS]++;
      if (frame.entry < 0 || frame.decision == DECIDE_SINGLE)
        return;
      session             = sessions[frame.entry];
      session.byte_count += frame.n;
      session.expected_ro = frame.ro + 32'(frame.n);
      session.crc_error   = !frame.crc_ok;
      session.overrun     = frame.overrun;
      session.lock_frame  = -1;
      session.last_end    = t;
      frame.closes_at_end = 1;
      if (!frame.crc_ok || frame.overrun)
        session_descriptor(frame.entry, REASON_ERROR, frame.last_cycle + 7, CLASS_FRAME, frame.last_cycle, "error close");
      else if (frame.end_sequence)
        session_descriptor(frame.entry, REASON_END, frame.last_cycle + 7, CLASS_FRAME, frame.last_cycle, "end close");
      else if (session.byte_count + MAX_DATA_FIELD > cfg_size_limit || session.frame_count >= 255)
        session_descriptor(frame.entry, REASON_SIZE, frame.last_cycle + 7, CLASS_FRAME, frame.last_cycle, "size close");
      else if (session.install_at_end)
        session_descriptor(frame.entry, REASON_INSTALL, frame.last_cycle + 7, CLASS_FRAME, frame.last_cycle,
                           "held install close");
      else
        frame.closes_at_end = 0;
    endfunction

    // A frame's descriptor reaches the ordering unit in this cycle, one with an ordering time
    // of this cycle or earlier is still to come, or this is S2 of a one-beat frame that took
    // an entry or broke the start rule: a timeout or install close waits.
    function bit frame_handover(int t);
      model_frame frame;
      int         handover;
      foreach (frames[index]) begin
        frame = frames[index];
        if (frame.decision == DECIDE_BREAK && frame.h + 7 == t)
          return 1;
        if (!frame.complete() || frame.end_event > t)
          continue;
        if (frame.data.size() == 1 && frame.h + 7 == t && (frame.contract || frame.entry >= 0))
          return 1;
        if (frame.closes_at_end && (frame.end_event + 1 == t ||
                                    (frame.end_event + 1 > t && frame.last_cycle + 7 <= t)))
          return 1;
        if (frame.has_own()) begin
          handover = frame.own_handover();
          if (handover == t || (handover > t && frame.last_cycle + 7 <= t))
            return 1;
        end
      end
      return 0;
    endfunction

    function void aging(int t);
      model_session session;
      int entry;
      entry  = chosen;
      chosen = -1;
      if (entry < 0)
        return;
      session = sessions[entry];
      if (!session.open || session.lock_frame >= 0) begin
        fail($sformatf("model: chosen entry %0d no longer closable", entry));
        return;
      end
      if (frame_handover(t)) begin
        held_back++;
        if (trace)
          $display("model %0d: close of entry %0d held back", t, entry);
        return;
      end
      if (session.install_pending && t >= session.install_due) begin
        session_descriptor(entry, REASON_INSTALL, t, CLASS_AGING, t, "install close");
      end else begin
        counters[CNT_TIMEOUTS]++;
        session_descriptor(entry, REASON_TIMEOUT, t, CLASS_AGING, t, "timeout");
      end
    endfunction

    function void choose(int t);
      model_session session;
      chosen = -1;
      foreach (sessions[index]) begin
        session = sessions[index];
        if (!session.open || session.lock_frame >= 0)
          continue;
        if ((session.install_pending && t + 1 >= session.install_due) ||
            (cfg_timeout != 0 && t + 1 >= session.last_end + cfg_timeout)) begin
          chosen = index;
          return;
        end
      end
    endfunction

    // REGISTER MODEL
    function void snapshot(int t);
      int slot;
      slot = t % (RING*4);
      for (int counter = 0; counter < NUM_COUNTERS; counter++)
        history[slot][counter] = counters[counter];
      history[slot][NUM_COUNTERS] = open_sessions();
    endfunction

    function bit [31:0] config_value(bit [7:0] index);
      case (index)
        REG_ID:         return {24'h4C524F, 8'(num_sessions)};
        REG_CONTROL:    return {31'd0, cfg_enable};
        REG_TIMEOUT:    return 32'(cfg_timeout);
        REG_SIZE_LIMIT: return 32'(cfg_size_limit);
        default:        return 0;
      endcase
    endfunction

    // A read is judged against every value the register held from COUNTER_LAG cycles before
    // the request until the acknowledge.
    function void check_read(bit [7:0] index, bit [31:0] value, int first, int last);
      int slot;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] sample;
      int counter;
      counter = counter_slot(index);
      if (counter >= 0 || index == REG_SESSIONS) begin
        if (counter < 0)
          counter = NUM_COUNTERS;
        low  = 32'hFFFFFFFF;
        high = 0;
        for (int t = first - COUNTER_LAG; t <= last; t++) begin
          if (t < 0 || t < cycle - RING*4 + 1)
            continue;
          sample = history[t % (RING*4)][counter];
          if (sample < low)
            low = sample;
          if (sample > high)
            high = sample;
        end
        if (value < low || value > high) begin
          if (low == high)
            fail($sformatf("register %s read 0x%08h, expected 0x%08h", reg_name(index), value, low));
          else
            fail($sformatf("register %s read 0x%08h, expected 0x%08h to 0x%08h", reg_name(index), value, low, high));
        end
        return;
      end
      case (index)
        REG_ID, REG_CONTROL, REG_TIMEOUT, REG_SIZE_LIMIT: begin
          if (value !== config_value(index))
            fail($sformatf("register %s read 0x%08h, expected 0x%08h", reg_name(index), value, config_value(index)));
        end
        REG_STATUS: begin
          if (value[31:2] !== 0 || value[0] !== status_reset_seen)
            fail($sformatf("register STATUS read 0x%08h, expected reset seen %0b", value, status_reset_seen));
          if (clear_running && !reset_active && first > reset_release + 8 && last < reset_release + TABLE_SETS - 4) begin
            if (value[1] !== 1'b1)
              fail("STATUS bit 1 low during the table clear");
          end else if (!clear_running && first > clear_done + 4) begin
            if (value[1] !== 1'b0)
              fail("STATUS bit 1 high after the table clear");
          end
        end
        default: begin
          if (value !== 0)
            fail($sformatf("register %s read 0x%08h, expected 0", reg_name(index), value));
        end
      endcase
    endfunction

    function void apply_register_write(bit [7:0] index, bit [31:0] value);
      if (trace)
        $display("model %0d: write %s 0x%08h", cycle, reg_name(index), value);
      case (index)
        REG_CONTROL:    cfg_enable     = value[0];
        REG_TIMEOUT:    cfg_timeout    = int'(value[11:0]);
        REG_SIZE_LIMIT: cfg_size_limit = int'(value[21:0]);
        REG_STATUS:     if (value[0]) status_reset_seen = 0;
        REG_CLEAR: begin
          for (int counter = 0; counter < NUM_COUNTERS; counter++)
            counters[counter] = 0;
        end
        default: ;
      endcase
    endfunction

    // COVERAGE OF FRAMES
    function void check_coverage();
      foreach (frame_start[id]) begin
        if (!coverage.exists(id))
          fail($sformatf("frame %0d (start %0d) is in no descriptor", id, frame_start[id]));
        else if (coverage[id] != 1)
          fail($sformatf("frame %0d (start %0d) is in %0d descriptors", id, frame_start[id], coverage[id]));
      end
    endfunction

    // frames lost to a core reset are in no descriptor
    function void forget_frames();
      int lost_ids[$];
      foreach (frame_start[id])
        if (!coverage.exists(id))
          lost_ids.push_back(id);
      foreach (lost_ids[index])
        frame_start.delete(lost_ids[index]);
    endfunction

    function int covered_starts(int first, int last);
      int count;
      count = 0;
      foreach (frame_start[id])
        if (frame_start[id] >= first && frame_start[id] < last && coverage.exists(id) && coverage[id] == 1)
          count++;
      return count;
    endfunction
  endclass

endpackage
