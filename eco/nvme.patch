diff --git a/design.json b/design.json
index 54d26a5..f937533 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,9 @@
       "+test=contract",
       "+test=protocol",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=nvme",
+      "+test=nvme_mixed"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/lro_parse.sv b/rtl/lro_parse.sv
index 0cad3da..08ce356 100644
--- a/rtl/lro_parse.sv
+++ b/rtl/lro_parse.sv
@@ -112,7 +112,7 @@ module lro_parse
 
   assign qualified = (ether_type == 16'h8906)
                    && (fc_byte(fc_header, 0) == 8'h01)
-                   && (fc_byte(fc_header, 8) == 8'h08)
+                   && ((fc_byte(fc_header, 8) == 8'h08) || (fc_byte(fc_header, 8) == 8'h28))
                    && (fc_byte(fc_header, 13) == 8'h00)
                    && offset_present;
 
diff --git a/tb/README.rst b/tb/README.rst
index 704fe0f..7e3940f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,13 +120,45 @@ run                         what it covers
                             during traffic, TIMEOUT from 1 up, sequence gaps, CRC errors,
                             overruns and contract violations, ``desc_ready`` random or in
                             bursts, counter reads while running
+``+test=nvme``              release 1.1: FC-NVMe sessions that open, extend, break by offset,  0.04
+                            SEQ_CNT and SEQ_ID, and close by End_Sequence, CRC error, timeout
+                            and 255 frames, tagged and untagged, one-beat frames among them;
+                            every TYPE one bit away from 0x08 and from 0x28 inside an open
+                            session of its key; one key with both types; aggregation off
+``+test=nvme_mixed``        release 1.1: 400 two-beat and then 200 mostly one-beat frames of   0.05
+                            seven FCP, eight FC-NVMe and one mixed exchange, a frame start
+                            every second cycle, with TYPE values one bit away and gaps among
+                            them, and counter reads while running
 ==========================  =================================================================  ========
 
 The seconds are run times in the simulator on this machine, without the build (about 4
-minutes), and the random time is the mean of the two seeds. All twelve runs take about 1.9 s
+minutes), and the random time is the mean of the two seeds. All fourteen runs take about 2 s
 together. The resets and workload runs also pass in the four-state simulator
 (``tools/fourstate.sh``), in under a second together, and so did all twelve in a trial there.
 
+FC-NVMe runs
+------------
+
+Release 1.1 takes TYPE 0x08 and 0x28 as candidates, and the model follows it. TYPE is not
+part of the exchange key, so the runs give one key frames of both types and expect one
+exchange. Each exchange has the TYPE of its data frames (``type_code``), which a run can
+change between frames. A frame of another TYPE is sent with the key, SEQ_CNT and offset that
+the next frame of its exchange will carry, so it must neither disturb nor break the session
+around it.
+
+Besides the model, both runs keep checks of their own that do not use the model's candidate
+rule. ``+test=nvme`` writes down the descriptor that each group of frames must give (tag,
+frame count, byte count, reason, placed, address, set, way and CRC flag) and compares the
+taken descriptors with that list. It also reads the counters before and after and checks
+how far ``RX_FRAMES``, ``CANDIDATES``, ``PLACED``, ``OPENED``, ``CRC_ERRORS``, ``TIMEOUTS``,
+``OVERRUNS``, ``CONTRACT_ERRORS`` and ``DESCRIPTORS`` rose. ``+test=nvme_mixed`` checks that
+every frame of a burst started two cycles after the one before, that the unplaced descriptors
+are exactly the frames of another TYPE and that the placed descriptors cover every other
+frame, and how far ``RX_FRAMES``, ``CANDIDATES`` and ``PLACED`` rose.
+
+On release 1.0's ``lro_parse`` both runs fail. With the model also put back to TYPE 0x08,
+so that it agrees with that RTL, the runs still fail on their own lists, bursts and counters.
+
 Protocol counterexamples
 ------------------------
 
diff --git a/tb/caprera_lro_tb.sv b/tb/caprera_lro_tb.sv
index 72be812..987dd99 100644
--- a/tb/caprera_lro_tb.sv
+++ b/tb/caprera_lro_tb.sv
@@ -166,6 +166,9 @@ module caprera_lro_tb;
   // start of the run's own sequence, after the reset and the first frame
   event       run_started;
 
+  // taken descriptors, for the runs that also compare them with lists of their own
+  bit [127:0] desc_log[$];
+
   function automatic void bench_fail(string message);
     bench_errors++;
     if (bench_errors <= 30)
@@ -439,6 +442,7 @@ module caprera_lro_tb;
     taken = checking && seen_desc_valid === 1'b1 && desc_ready === 1'b1;
     if (taken) begin
       model.take(cycle, seen_desc_data, present_since, last_ready_low, last_take);
+      desc_log.push_back(seen_desc_data);
       if (twin != null)
         twin.take(cycle, seen_desc_data, present_since, last_ready_low, last_take);
       last_take = cycle;
@@ -756,6 +760,8 @@ module caprera_lro_tb;
       "contract":  test_contract();
       "protocol":  test_protocol();
       "random":    test_random();
+      "nvme":      test_nvme();
+      "nvme_mixed": test_nvme_mixed();
       default:     bench_fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2321,6 +2327,395 @@ module caprera_lro_tb;
     check_counters();
   endtask
 
+  // FC-NVME DATA FRAMES
+  // Besides the model, these runs compare the taken descriptors with lists written from the
+  // frames they send, so that a rule the model and the design share is still seen.
+  typedef struct {
+    bit [15:0] tag;
+    int        frames;
+    int        bytes;
+    int        reason;
+    bit        placed;
+    bit [63:0] address;
+    bit [7:0]  set;
+    int        way;
+    bit        crc_error;
+  } wanted_descriptor_t;
+
+  wanted_descriptor_t wanted[$];
+  int                 wanted_from   = 0;
+  fc_frame            session_first = null;
+  fc_exchange         session_owner = null;
+  int                 session_frames = 0;
+  int                 session_bytes  = 0;
+  int                 sent_frames    = 0;
+  int                 sent_candidates = 0;
+  int                 sessions_closed = 0;
+  int                 timeouts_seen   = 0;
+  int                 crc_errors_sent = 0;
+  bit                 session_bad_crc = 0;
+  bit [31:0]          counters_before[NUM_COUNTERS];
+  int                 descriptors_before = 0;
+
+  // a frame that extends or opens the session of its exchange
+  task automatic session_frame(fc_exchange exchange, fc_frame frame, int gap = 0);
+    frame.build(rng);
+    send(frame, gap);
+    if (session_frames == 0) begin
+      session_first = frame;
+      session_owner = exchange;
+    end
+    session_frames++;
+    session_bytes  += frame.payload_length;
+    session_bad_crc = frame.bad_crc;
+    sent_frames++;
+    sent_candidates++;
+    if (frame.bad_crc)
+      crc_errors_sent++;
+  endtask
+
+  task automatic session_close(int reason);
+    wanted_descriptor_t item;
+    item.tag     = session_first.tag;
+    item.frames  = session_frames;
+    item.bytes   = session_bytes;
+    item.reason  = reason;
+    item.placed  = 1;
+    item.address = session_owner.buffer + 64'(session_first.parameter_field - session_owner.resume);
+    item.set     = session_owner.set;
+    item.way     = session_owner.way;
+    item.crc_error = session_bad_crc;
+    wanted.push_back(item);
+    session_frames = 0;
+    session_bytes  = 0;
+    if (reason != REASON_SINGLE)
+      sessions_closed++;
+    if (reason == REASON_TIMEOUT)
+      timeouts_seen++;
+  endtask
+
+  // a placed frame with its own descriptor, aggregation off
+  task automatic own_placed_frame(fc_exchange exchange, fc_frame frame);
+    session_frame(exchange, frame);
+    session_close(REASON_SINGLE);
+  endtask
+
+  // A frame of the exchange's key whose TYPE is not a candidate. The exchange's sequence
+  // count and offset are put back, so the session around it continues.
+  task automatic other_type_frame(fc_exchange exchange, bit [7:0] type_code, int gap = 0);
+    fc_frame            frame;
+    wanted_descriptor_t item;
+    bit [15:0]          saved_cnt;
+    bit [31:0]          saved_ro;
+    saved_cnt        = exchange.seq_cnt;
+    saved_ro         = exchange.next_ro;
+    frame            = two_beat_frame(exchange);
+    exchange.seq_cnt = saved_cnt;
+    exchange.next_ro = saved_ro;
+    frame.type_code  = type_code;
+    frame.build(rng);
+    send(frame, gap);
+    item.tag       = frame.tag;
+    item.frames    = 1;
+    item.bytes     = frame.length;
+    item.reason    = REASON_SINGLE;
+    item.placed    = 0;
+    item.address   = 0;
+    item.set       = 0;
+    item.way       = 0;
+    item.crc_error = 0;
+    wanted.push_back(item);
+    sent_frames++;
+  endtask
+
+  task automatic check_wanted(string what);
+    bit [127:0]         data;
+    wanted_descriptor_t item;
+    int                 errors;
+    errors = 0;
+    if (desc_log.size() - wanted_from != wanted.size())
+      bench_fail($sformatf("%s: %0d descriptors taken, %0d expected", what, desc_log.size() - wanted_from,
+                           wanted.size()));
+    foreach (wanted[index]) begin
+      if (wanted_from + index >= desc_log.size())
+        break;
+      data = desc_log[wanted_from + index];
+      item = wanted[index];
+      if (data[127:112] !== item.tag || data[93:86] !== 8'(item.frames) || data[85:64] !== 22'(item.bytes) ||
+          data[106:104] !== 3'(item.reason) || data[107] !== item.placed || data[63:0] !== item.address ||
+          data[101:94] !== item.set || data[103:102] !== 2'(item.way) || data[108] !== item.crc_error ||
+          data[111:109] !== 3'b000) begin
+        errors++;
+        if (errors <= 5)
+          bench_fail($sformatf("%s: descriptor %0d is %s, expected tag=%h frames=%0d bytes=%0d reason=%0d placed=%0b addr=%h set=%0d way=%0d",
+                               what, index, model.describe(data), item.tag, item.frames, item.bytes, item.reason,
+                               item.placed, item.address, item.set, item.way));
+      end
+    end
+    $display("%s: %0d descriptors compared with the list", what, wanted.size());
+    wanted_from = desc_log.size();
+    wanted.delete();
+  endtask
+
+  task automatic read_counters();
+    for (int index = 0; index < NUM_COUNTERS; index++)
+      reg_read(8'(REG_RX_FRAMES + index), counters_before[index]);
+    descriptors_before = desc_log.size();
+  endtask
+
+  task automatic check_counter_step(int slot, int step);
+    bit [31:0] after;
+    reg_read(8'(REG_RX_FRAMES + slot), after);
+    if (after - counters_before[slot] != 32'(step))
+      bench_fail($sformatf("counter %s rose by %0d, expected %0d", reg_name(8'(REG_RX_FRAMES + slot)),
+                           after - counters_before[slot], step));
+  endtask
+
+  task automatic test_nvme();
+    fc_exchange pool[$];
+    fc_exchange fcp;
+    fc_exchange nvme;
+    fc_exchange vlan_nvme;
+    fc_exchange both;
+    fc_exchange base;
+    fc_frame    frame;
+    bit [7:0]   type_code;
+
+    reg_write(REG_TIMEOUT, 48);
+    install_pool(pool, 6, 3);
+    fcp    = pool[2];
+    nvme   = pool[1];
+    vlan_nvme = pool[5];
+    both   = pool[3];
+    nvme.type_code   = TYPE_NVME;
+    vlan_nvme.type_code = TYPE_NVME;
+    wait_quiet();
+    wanted_from = desc_log.size();
+    read_counters();
+
+    // sessions of an FC-NVMe exchange: End_Sequence, offset gap, sequence count gap, SEQ_ID
+    session_frame(nvme, two_beat_frame(nvme));
+    session_frame(nvme, data_frame(nvme, 300));
+    session_frame(nvme, two_beat_frame(nvme, 1));
+    session_close(REASON_END);
+    session_frame(nvme, two_beat_frame(nvme));
+    session_frame(nvme, two_beat_frame(nvme));
+    nvme.next_ro = nvme.next_ro + 32'd100;
+    session_close(REASON_OFFSET);
+    session_frame(nvme, two_beat_frame(nvme));
+    session_frame(nvme, data_frame(nvme, 4, 0, 0));
+    nvme.seq_cnt = nvme.seq_cnt + 16'd3;
+    session_close(REASON_SEQUENCE);
+    session_frame(nvme, two_beat_frame(nvme));
+    nvme.seq_id = nvme.seq_id + 8'd1;
+    session_close(REASON_SEQUENCE);
+    session_frame(nvme, data_frame(nvme, 3, 0, 1));
+    session_frame(nvme, data_frame(nvme, 2, 1, 2));
+    session_close(REASON_END);
+    wait_quiet();
+    check_wanted("FC-NVMe sessions");
+
+    // a CRC error and an idle FC-NVMe session, then a tagged one closed at 255 frames
+    session_frame(nvme, two_beat_frame(nvme));
+    frame = two_beat_frame(nvme);
+    frame.bad_crc = 1;
+    session_frame(nvme, frame);
+    session_close(REASON_ERROR);
+    session_frame(nvme, two_beat_frame(nvme));
+    session_frame(nvme, data_frame(nvme, 700));
+    session_close(REASON_TIMEOUT);
+    wait_quiet();
+    check_wanted("FC-NVMe error and timeout");
+    reg_write(REG_SIZE_LIMIT, 32'h003FFFFF);
+    for (int index = 0; index < 255; index++)
+      session_frame(vlan_nvme, data_frame(vlan_nvme, 2, 0, 0));
+    session_close(REASON_SIZE);
+    session_frame(vlan_nvme, data_frame(vlan_nvme, 2, 0, 0));
+    session_frame(vlan_nvme, two_beat_frame(vlan_nvme, 1));
+    session_close(REASON_END);
+    wait_quiet();
+    reg_write(REG_SIZE_LIMIT, 'h10000);
+    check_wanted("255 tagged FC-NVMe frames");
+
+    // TYPE one bit away from FCP and from FC-NVMe, with the exchange's key, inside an open
+    // session of that exchange. The one bit that turns one type into the other keeps a candidate.
+    for (int side = 0; side < 2; side++) begin
+      base = side == 0 ? fcp : vlan_nvme;
+      session_frame(base, two_beat_frame(base));
+      for (int position = 0; position < 8; position++) begin
+        type_code = base.type_code ^ (8'd1 << position);
+        if (type_code == TYPE_FCP || type_code == TYPE_NVME) begin
+          frame = two_beat_frame(base);
+          frame.type_code = type_code;
+          session_frame(base, frame);
+        end else begin
+          other_type_frame(base, type_code, position % 2);
+          session_frame(base, two_beat_frame(base));
+        end
+      end
+      session_frame(base, two_beat_frame(base, 1));
+      session_close(REASON_END);
+    end
+    wait_quiet();
+    check_wanted("TYPE one bit away");
+
+    // one exchange key with both types: one exchange, one session
+    both.type_code = TYPE_FCP;
+    session_frame(both, two_beat_frame(both));
+    both.type_code = TYPE_NVME;
+    session_frame(both, two_beat_frame(both));
+    both.type_code = TYPE_FCP;
+    session_frame(both, data_frame(both, 200));
+    both.type_code = TYPE_NVME;
+    session_frame(both, two_beat_frame(both, 1));
+    session_close(REASON_END);
+    session_frame(both, two_beat_frame(both));
+    both.type_code = TYPE_FCP;
+    session_frame(both, two_beat_frame(both));
+    both.next_ro = both.next_ro + 32'd64;
+    session_close(REASON_OFFSET);
+    both.type_code = TYPE_NVME;
+    session_frame(both, data_frame(both, 4, 0, 0));
+    both.type_code = TYPE_FCP;
+    session_frame(both, two_beat_frame(both));
+    both.seq_cnt = both.seq_cnt + 16'd2;
+    session_close(REASON_SEQUENCE);
+    session_frame(both, two_beat_frame(both));
+    both.type_code = TYPE_NVME;
+    session_frame(both, two_beat_frame(both));
+    session_close(REASON_TIMEOUT);
+    wait_quiet();
+    session_frame(both, two_beat_frame(both));
+    both.type_code = TYPE_FCP;
+    session_frame(both, two_beat_frame(both, 1));
+    session_close(REASON_END);
+    wait_quiet();
+    check_wanted("one key with both types");
+
+    // aggregation off: every FC-NVMe frame placed with a descriptor of its own
+    reg_write(REG_CONTROL, 0);
+    own_placed_frame(nvme, two_beat_frame(nvme));
+    own_placed_frame(nvme, two_beat_frame(nvme));
+    own_placed_frame(vlan_nvme, data_frame(vlan_nvme, 120));
+    wait_quiet();
+    reg_write(REG_CONTROL, 1);
+    check_wanted("aggregation off");
+
+    check_counter_step(CNT_RX_FRAMES, sent_frames);
+    check_counter_step(CNT_CANDIDATES, sent_candidates);
+    check_counter_step(CNT_PLACED, sent_candidates);
+    check_counter_step(CNT_OPENED, sessions_closed);
+    check_counter_step(CNT_CRC_ERRORS, crc_errors_sent);
+    check_counter_step(CNT_TIMEOUTS, timeouts_seen);
+    check_counter_step(CNT_OVERRUNS, 0);
+    check_counter_step(CNT_CONTRACT, 0);
+    check_counter_step(CNT_DESCRIPTORS, desc_log.size() - descriptors_before);
+    check_counters();
+  endtask
+
+  // FCP and FC-NVMe frames back to back at a start every second cycle
+  task automatic line_rate_burst(ref fc_exchange pool[$], input int count, input bit one_beat,
+                                 output int other_types);
+    fc_exchange exchange;
+    fc_frame    frame;
+    int         first_start;
+    int         position;
+    int         fill;
+    bit         end_sequence;
+    other_types = 0;
+    first_start = rx_starts.size();
+    for (int index = 0; index < count; index++) begin
+      do
+        exchange = pool[rng.range(0, pool.size() - 1)];
+      while (one_beat && exchange.vlan);
+      if (exchange == pool[0])
+        exchange.type_code = rng.chance(50) ? TYPE_NVME : TYPE_FCP;
+      if (rng.chance(8)) begin
+        position = rng.range(0, 6);
+        if (position >= 5)
+          position++;
+        other_type_frame(exchange, exchange.type_code ^ (8'd1 << position));
+        other_types++;
+        continue;
+      end
+      if (rng.chance(4))
+        exchange.next_ro = exchange.next_ro + 32'd16;
+      else if (rng.chance(3))
+        exchange.seq_cnt = exchange.seq_cnt + 16'd2;
+      // one draw per statement, because simulators order the arguments of a call differently
+      end_sequence = rng.chance(6);
+      fill         = rng.range(0, 3);
+      frame = one_beat ? data_frame(exchange, 1, end_sequence, fill) : two_beat_frame(exchange, end_sequence);
+      send(frame);
+      sent_frames++;
+      sent_candidates++;
+    end
+    wait_traffic();
+    for (int index = first_start + 1; index < rx_starts.size(); index++)
+      if (rx_starts[index] != rx_starts[index - 1] + 2) begin
+        bench_fail($sformatf("burst start at cycle %0d is not two cycles after the last", rx_starts[index]));
+        break;
+      end
+    if (rx_starts.size() - first_start != count)
+      bench_fail($sformatf("burst of %0d frames started %0d", count, rx_starts.size() - first_start));
+  endtask
+
+  task automatic test_nvme_mixed();
+    fc_exchange pool[$];
+    int         first_descriptor;
+    int         other_types;
+    int         unplaced;
+    int         placed_frames;
+    int         reads;
+    bit         burst_done;
+
+    reg_write(REG_TIMEOUT, 64);
+    install_pool(pool, 16, 3);
+    foreach (pool[index])
+      if (index % 2 == 1)
+        pool[index].type_code = TYPE_NVME;
+    wait_quiet();
+    read_counters();
+
+    for (int round = 0; round < 2; round++) begin
+      first_descriptor = desc_log.size();
+      burst_done = 0;
+      fork
+        begin
+          line_rate_burst(pool, round == 0 ? 400 : 200, round == 1, other_types);
+          burst_done = 1;
+        end
+        // The reads draw nothing from the generator, so the traffic is the same in every simulator.
+        begin
+          reads = 0;
+          while (!burst_done) begin
+            wait_cycles(150);
+            reg_check(8'(REG_RX_FRAMES + reads % 5));
+            reads++;
+          end
+        end
+      join
+      wait_quiet();
+      unplaced      = 0;
+      placed_frames = 0;
+      for (int index = first_descriptor; index < desc_log.size(); index++)
+        if (desc_log[index][107])
+          placed_frames += int'(desc_log[index][93:86]);
+        else
+          unplaced++;
+      $display("burst %0d: %0d frames, %0d of another TYPE, %0d descriptors", round, round == 0 ? 400 : 200,
+               other_types, desc_log.size() - first_descriptor);
+      if (unplaced != other_types || placed_frames + other_types != (round == 0 ? 400 : 200))
+        bench_fail($sformatf("burst %0d: %0d unplaced descriptors and %0d placed frames for %0d of another TYPE",
+                             round, unplaced, placed_frames, other_types));
+    end
+
+    check_counter_step(CNT_RX_FRAMES, sent_frames);
+    check_counter_step(CNT_CANDIDATES, sent_candidates);
+    check_counter_step(CNT_PLACED, sent_candidates);
+    check_counters();
+  endtask
+
   // BENCH SELF-CHECK
   // The CRC against the standard check value, and the parser of the model against the builder.
   task automatic self_check();
@@ -2343,6 +2738,7 @@ module caprera_lro_tb;
     for (int trial = 0; trial < 40; trial++) begin
       exchange      = new_exchange(trial % 4);
       exchange.vlan = trial % 3 == 0;
+      exchange.type_code = trial % 4 == 1 ? TYPE_NVME : TYPE_FCP;
       frame         = data_frame(exchange, rng.range(1, 300), trial % 2, trial % 4);
       frame.bad_crc = trial % 5 == 0;
       frame.build(rng);
diff --git a/tb/lro_model_pkg.sv b/tb/lro_model_pkg.sv
index 0e8347b..43a0729 100644
--- a/tb/lro_model_pkg.sv
+++ b/tb/lro_model_pkg.sv
@@ -134,8 +134,8 @@ package lro_model_pkg;
       set       = set_hash(s_id, ox_id, rx_id);
       fill      = int'(f_ctl[1:0]);
       end_sequence     = f_ctl[19];
-      header_candidate = ethertype == ETHERTYPE_FCOE && r_ctl == 8'h01 && type_code == 8'h08 &&
-                         df_ctl == 8'h00 && f_ctl[3];
+      header_candidate = ethertype == ETHERTYPE_FCOE && r_ctl == 8'h01 &&
+                         (type_code == TYPE_FCP || type_code == TYPE_NVME) && df_ctl == 8'h00 && f_ctl[3];
     endfunction
 
     function void parse_trailer();
diff --git a/tb/lro_tb_pkg.sv b/tb/lro_tb_pkg.sv
index 53f7562..3aa0640 100644
--- a/tb/lro_tb_pkg.sv
+++ b/tb/lro_tb_pkg.sv
@@ -63,6 +63,8 @@ package lro_tb_pkg;
 
   localparam bit [15:0] ETHERTYPE_FCOE = 16'h8906;
   localparam bit [15:0] ETHERTYPE_VLAN = 16'h8100;
+  localparam bit [7:0]  TYPE_FCP       = 8'h08;
+  localparam bit [7:0]  TYPE_NVME      = 8'h28;
 
   function automatic string reg_name(bit [7:0] index);
     case (index)
@@ -167,6 +169,7 @@ package lro_tb_pkg;
     bit [15:0] seq_cnt;
     bit [31:0] next_ro;
     bit        vlan;
+    bit [7:0]  type_code;      // TYPE of the exchange's data frames
 
     function new(bit [23:0] s_id, bit [15:0] ox_id, bit [15:0] rx_id);
       this.s_id  = s_id;
@@ -182,6 +185,7 @@ package lro_tb_pkg;
       seq_cnt    = 0;
       next_ro    = 0;
       vlan       = 0;
+      type_code  = TYPE_FCP;
     endfunction
 
     function bit [127:0] install_header(int opcode);
@@ -235,7 +239,7 @@ package lro_tb_pkg;
       d_id            = 24'h010203;
       cs_ctl          = 8'h00;
       s_id            = 24'h000000;
-      type_code       = 8'h08;
+      type_code       = TYPE_FCP;
       f_ctl           = 24'h000008;
       seq_id          = 0;
       df_ctl          = 8'h00;
@@ -271,10 +275,11 @@ package lro_tb_pkg;
     endfunction
 
     function void take_exchange(fc_exchange exchange);
-      s_id  = exchange.s_id;
-      ox_id = exchange.ox_id;
-      rx_id = exchange.rx_id;
-      vlan  = exchange.vlan;
+      s_id      = exchange.s_id;
+      ox_id     = exchange.ox_id;
+      rx_id     = exchange.rx_id;
+      vlan      = exchange.vlan;
+      type_code = exchange.type_code;
     endfunction
 
     function void put16(int offset, bit [15:0] value);
diff --git a/tb/run.sh b/tb/run.sh
index ed1fc58..6a0abb2 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -20,7 +20,7 @@ cells=(sim/cells/*.sv)
 
 runs=("+test=workload" "+test=closes" "+test=crc" "+test=overrun" "+test=ordering" "+test=install"
       "+test=resets" "+test=registers" "+test=contract" "+test=protocol" "+test=random +seed=1"
-      "+test=random +seed=2")
+      "+test=random +seed=2" "+test=nvme" "+test=nvme_mixed")
 if [ $# -gt 0 ]; then
   runs=("$@")
 fi
