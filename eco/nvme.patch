diff --git a/design.json b/design.json
index 54d26a5..15b67ab 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=contract",
       "+test=protocol",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=nvme +seed=2"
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
index 704fe0f..c34707e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,9 +65,9 @@ knows for every frame the cycle in which each of its descriptors reaches the ord
 one-beat frame that took an entry or broke the start rule, so it can tell in each cycle
 whether the chosen close acts or is held back and chosen again. An install close marks the
 sessions of its way and set in cycle w + 2, and a session that a frame holds then closes at
-that frame's E. Each run prints how many closes were held back: 39 in the ordering run, 32
-and 7 in the random runs, 5 in the protocol run, 3 in the closes run and 1 in the registers
-run.
+that frame's E. Each run prints how many closes were held back: 39 in the ordering run, 32 in
+the random run, 19 in the three parts of the FC-NVMe run, 5 in the protocol run, 3 in the
+closes run and 1 in the registers run.
 
 Runs
 ----
@@ -120,12 +120,70 @@ run                         what it covers
                             during traffic, TIMEOUT from 1 up, sequence gaps, CRC errors,
                             overruns and contract violations, ``desc_ready`` random or in
                             bursts, counter reads while running
+``+test=nvme +seed=N``      release 1.1, in three parts that each start as after power-up      0.47
+                            (see FC-NVMe runs). The directed part has FC-NVMe sessions that
+                            open, extend, break by offset, SEQ_CNT and SEQ_ID, and close by
+                            End_Sequence, CRC error, timeout and 255 frames, tagged and
+                            untagged, with one-beat frames among them. It also sends every
+                            TYPE one bit away from 0x08 and from 0x28 inside an open session
+                            of its key, one key with both types, and aggregation off. The
+                            line-rate part sends 400 two-beat and then 200 mostly one-beat
+                            frames of seven FCP, eight FC-NVMe and one mixed exchange, a
+                            frame start every second cycle, with TYPE values one bit away and
+                            gaps among them, and reads counters while running. The random
+                            part is ``+test=random`` with each exchange FCP or FC-NVMe at
+                            random and 4 % of the frames of a TYPE one bit away
 ==========================  =================================================================  ========
 
-The seconds are run times in the simulator on this machine, without the build (about 4
-minutes), and the random time is the mean of the two seeds. All twelve runs take about 1.9 s
-together. The resets and workload runs also pass in the four-state simulator
-(``tools/fourstate.sh``), in under a second together, and so did all twelve in a trial there.
+The seconds are run times in the simulator on this machine, without the build (about 9
+minutes). All twelve runs take about 3 s together. The resets and workload runs also pass in
+the four-state simulator (``tools/fourstate.sh``), in under a second together, and so did the
+twelve runs of release 1.0 in a trial there. ``+test=nvme +seed=2`` passes there on the RTL and
+on the routed release 1.1 netlist, in 0.5 s and 3.8 s.
+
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
+``+test=nvme`` plays three parts in one run, so that the bench stays at twelve runs. Between
+two parts, ``restart`` waits until the link is quiet and checks that every frame of the part
+was in exactly one descriptor. It then asserts both resets and repeats the start-up of time
+zero (``start_up``). The generators are seeded again from ``+seed``, the model is made anew,
+both resets are held for 40 cycles and released in the same order, the run waits for the
+table sweep and sends one frame on the idle link. The descriptor log, the lists of expected
+descriptors and the counter baselines are emptied beforehand. After the start-up the run
+reads ``CONTROL``, ``TIMEOUT``, ``SIZE_LIMIT`` and every counter, which must all show their
+reset values again. The errors of every part count toward the run's result, and the held
+closes of the parts are added up. ``+test=nvme_mixed`` runs the line-rate part alone.
+
+The random part takes its seed from ``+seed``, so the run with ``+seed=2`` keeps a second
+seed of random traffic beside ``+test=random +seed=1``. Its traffic is not the same as that
+of ``+test=random`` with the same seed, because the types of the exchanges and the frames of
+another TYPE are drawn as well. A frame of another TYPE takes the key of an exchange, and the
+exchange's SEQ_CNT, SEQ_ID and offset are put back after it, as in the directed part.
+
+Besides the model, the directed and the line-rate parts keep checks of their own that do not
+use the model's candidate rule. The directed part writes down the descriptor that each group of
+frames must give (tag, frame count, byte count, reason, placed, address, set, way and CRC flag)
+and compares the taken descriptors with that list. It also reads the counters before and after
+and checks how far ``RX_FRAMES``, ``CANDIDATES``, ``PLACED``, ``OPENED``, ``CRC_ERRORS``,
+``TIMEOUTS``, ``OVERRUNS``, ``CONTRACT_ERRORS`` and ``DESCRIPTORS`` rose. The line-rate part
+checks that every frame of a burst started two cycles after the one before, that the unplaced
+descriptors are exactly the frames of another TYPE and that the placed descriptors cover every
+other frame, and how far ``RX_FRAMES``, ``CANDIDATES`` and ``PLACED`` rose.
+
+On release 1.0's RTL and on the kit-update ECO's netlist, ``+test=nvme +seed=2`` and
+``+test=nvme_mixed`` fail in the four-state simulator, and ``+test=nvme +seed=2`` fails in
+Verilator on release 1.0's RTL. The random part alone fails on release 1.0's RTL as well, in
+the four-state simulator with seeds 1 and 2, which was tried in a copy of the bench that calls
+it alone. With the model also put back to TYPE 0x08, so that it agrees with that RTL, the
+directed and line-rate parts still fail on their own lists, bursts and counters.
 
 Protocol counterexamples
 ------------------------
@@ -271,9 +329,11 @@ the generated tasks in ``build/``:
 Coverage and mutants
 --------------------
 
-The sign-off command measures both over the twelve runs. Besides the default draw of mutants
-we ran a second one (``--seed 2``). The figures are from ``signoff run --only bench,coverage``
-and ``--only mutants`` on this bench:
+The sign-off command measures both over the twelve runs. The figures below were taken on
+release 1.0's run list, with two random seeds and no FC-NVMe run, and have not been measured
+again on the release 1.1 list. Besides the default draw of mutants we ran a second one
+(``--seed 2``). The figures are from ``signoff run --only bench,coverage`` and ``--only
+mutants`` on this bench:
 
 ============================  ==================  ==================
 measure                       default draw        second draw
diff --git a/tb/caprera_lro_tb.sv b/tb/caprera_lro_tb.sv
index 72be812..2994bb7 100644
--- a/tb/caprera_lro_tb.sv
+++ b/tb/caprera_lro_tb.sv
@@ -90,6 +90,9 @@ module caprera_lro_tb;
   lro_random  noise       = null;
   int         num_sessions = NUM_SESSIONS;
   int         next_tag    = 1;
+  int         held_back_before = 0;  // held closes of the earlier parts of a run
+  int         random_nvme     = 0;   // FC-NVMe and other-TYPE frames of the mixed random traffic
+  int         random_other    = 0;
 
   // core reset request, applied by the cycle loop
   logic       rst_n_next  = 1'b0;
@@ -166,6 +169,9 @@ module caprera_lro_tb;
   // start of the run's own sequence, after the reset and the first frame
   event       run_started;
 
+  // taken descriptors, for the runs that also compare them with lists of their own
+  bit [127:0] desc_log[$];
+
   function automatic void bench_fail(string message);
     bench_errors++;
     if (bench_errors <= 30)
@@ -439,6 +445,7 @@ module caprera_lro_tb;
     taken = checking && seen_desc_valid === 1'b1 && desc_ready === 1'b1;
     if (taken) begin
       model.take(cycle, seen_desc_data, present_since, last_ready_low, last_take);
+      desc_log.push_back(seen_desc_data);
       if (twin != null)
         twin.take(cycle, seen_desc_data, present_since, last_ready_low, last_take);
       last_take = cycle;
@@ -462,7 +469,8 @@ module caprera_lro_tb;
     finished = 1;
     total    = bench_errors + (model != null ? model.errors : 0);
     if (model != null)
-      $display("timeout and install closes held back for a frame's descriptor: %0d", model.held_back);
+      $display("timeout and install closes held back for a frame's descriptor: %0d",
+               held_back_before + model.held_back);
     $display("FIGURE cycles %0d", cycle);
     if (total == 0) begin
       $display("BENCH PASS");
@@ -756,6 +764,8 @@ module caprera_lro_tb;
       "contract":  test_contract();
       "protocol":  test_protocol();
       "random":    test_random();
+      "nvme":      test_nvme_all();
+      "nvme_mixed": test_nvme_mixed();
       default:     bench_fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -773,8 +783,13 @@ module caprera_lro_tb;
     wait_cycles(8);
   endtask
 
-  task automatic random_frame(ref fc_exchange pool[$], input int long_percent, output fc_frame frame);
+  task automatic random_frame(ref fc_exchange pool[$], input int long_percent, output fc_frame frame,
+                              input bit mixed_types = 0);
     fc_exchange exchange;
+    bit [15:0] saved_cnt;
+    bit [7:0]  saved_id;
+    bit [31:0] saved_ro;
+    int position;
     int kind;
     int beats;
     int payload;
@@ -788,7 +803,9 @@ module caprera_lro_tb;
     end
     if (kind < 20) begin
       exchange = new_exchange(0);
-      frame    = data_frame(exchange, rng.range(1, 300));
+      if (mixed_types)
+        exchange.type_code = rng.chance(50) ? TYPE_NVME : TYPE_FCP;
+      frame = data_frame(exchange, rng.range(1, 300));
       return;
     end
     header = exchange.vlan ? 64 : 60;
@@ -814,7 +831,26 @@ module caprera_lro_tb;
       exchange.seq_cnt = exchange.seq_cnt + 16'd2;
     else if (kind < 29)
       exchange.seq_id = exchange.seq_id + 8'd1;
+    // A TYPE one bit away from the exchange's, but not the bit between FCP and FC-NVMe. The
+    // exchange is put back, so that its session continues around the frame.
+    if (mixed_types && kind >= 37 && kind < 41) begin
+      saved_cnt = exchange.seq_cnt;
+      saved_id  = exchange.seq_id;
+      saved_ro  = exchange.next_ro;
+      frame     = data_frame(exchange, payload, 0, fill);
+      exchange.seq_cnt = saved_cnt;
+      exchange.seq_id  = saved_id;
+      exchange.next_ro = saved_ro;
+      position = rng.range(0, 6);
+      if (position >= 5)
+        position++;
+      frame.type_code = exchange.type_code ^ (8'd1 << position);
+      random_other++;
+      return;
+    end
     frame = data_frame(exchange, payload, rng.chance(7), fill);
+    if (frame.type_code == TYPE_NVME)
+      random_nvme++;
     if (kind >= 29 && kind < 33)
       frame.bad_crc = 1;
     if (kind >= 33 && kind < 35)
@@ -838,7 +874,7 @@ module caprera_lro_tb;
   // The one case kept out is a contract violator within a few cycles of an install, because
   // the specification does not say whether its lookup delays the table write.
   task automatic random_traffic(ref fc_exchange pool[$], input int count, input int long_percent,
-                                input int install_percent);
+                                input int install_percent, input bit mixed_types = 0);
     fc_frame frame;
     fc_frame contract_frame;
     fc_exchange exchange;
@@ -848,7 +884,7 @@ module caprera_lro_tb;
     int last_install;
     last_install = -100;
     for (int index = 0; index < count; index++) begin
-      random_frame(pool, long_percent, frame);
+      random_frame(pool, long_percent, frame, mixed_types);
       frame.build(rng);
       gap = rng.chance(55) ? 0 : (rng.chance(70) ? rng.range(1, 4) : rng.range(5, 40));
 
@@ -877,7 +913,7 @@ module caprera_lro_tb;
 
       // a contract violation now and then: a one-beat frame and another start one cycle later
       if (frame.beats() == 1 && rng.chance(10) && xi_queue.size() == 0 && cycle > last_install + 40) begin
-        random_frame(pool, 0, contract_frame);
+        random_frame(pool, 0, contract_frame, mixed_types);
         contract_frame.build(rng);
         send_at(contract_frame, start + 1);
       end
@@ -2293,7 +2329,7 @@ module caprera_lro_tb;
   endtask
 
   // RANDOM TRAFFIC
-  task automatic test_random();
+  task automatic test_random(bit mixed_types = 0);
     fc_exchange pool[$];
     bit         traffic_done;
 
@@ -2301,12 +2337,15 @@ module caprera_lro_tb;
     if (rng.chance(50))
       reg_write(REG_SIZE_LIMIT, MAX_DATA_FIELD + rng.range(100, 3000));
     install_pool(pool, 24, 4);
+    if (mixed_types)
+      foreach (pool[index])
+        pool[index].type_code = rng.chance(50) ? TYPE_NVME : TYPE_FCP;
     ready_mode = rng.chance(50) ? 2 : 3;
     ready_duty = rng.range(60, 95);
     traffic_done = 0;
     fork
       begin
-        random_traffic(pool, 1000, 8, 2);
+        random_traffic(pool, 1000, 8, 2, mixed_types);
         traffic_done = 1;
       end
       begin
@@ -2319,6 +2358,407 @@ module caprera_lro_tb;
     ready_mode = 1;
     wait_quiet();
     check_counters();
+    if (mixed_types)
+      $display("random traffic: %0d FC-NVMe frames of open exchanges, %0d of a TYPE one bit away", random_nvme,
+               random_other);
+  endtask
+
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
+  // Every FC-NVMe part in one run, each from a clean start. The random part takes +seed.
+  task automatic test_nvme_all();
+    test_nvme();
+    restart();
+    test_nvme_mixed();
+    restart();
+    test_random(1);
   endtask
 
   // BENCH SELF-CHECK
@@ -2343,6 +2783,7 @@ module caprera_lro_tb;
     for (int trial = 0; trial < 40; trial++) begin
       exchange      = new_exchange(trial % 4);
       exchange.vlan = trial % 3 == 0;
+      exchange.type_code = trial % 4 == 1 ? TYPE_NVME : TYPE_FCP;
       frame         = data_frame(exchange, rng.range(1, 300), trial % 2, trial % 4);
       frame.bad_crc = trial % 5 == 0;
       frame.build(rng);
@@ -2365,18 +2806,14 @@ module caprera_lro_tb;
     next_tag = 1;
   endtask
 
-  // MAIN
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("cycles=%d", cycle_limit));
+  // START-UP
+  // The same sequence at time zero and between the parts of one run: a fresh generator and
+  // model, both resets asserted, the table sweep, and one frame on an idle link.
+  task automatic start_up();
     rng   = new(64'(seed) * 64'h100000001B3 + 64'h5EED);
     noise = new(64'(seed) ^ 64'hC0FFEE);
     model = new(NUM_SESSIONS);
     model.trace = $test$plusargs("trace");
-    loopback    = $test$plusargs("loopback");
-    dump        = $test$plusargs("dump");
-    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     self_check();
 
     // both resets from the start
@@ -2397,6 +2834,82 @@ module caprera_lro_tb;
     // on an idle link the first frame after the reset is kept
     send(other_frame(60));
     wait_quiet();
+  endtask
+
+  // RESTART
+  // Ends one part of a run and starts the next as after power-up. The part's model is judged
+  // and its errors kept, then the bench state that a part leaves behind is cleared.
+  task automatic restart();
+    wait_quiet();
+    model.check_coverage();
+    checking   = 0;
+    rst_n_next = 1'b0;
+    reg_rst_n  = 1'b0;
+    wait_cycles(2);
+    bench_errors     += model.errors;
+    held_back_before += model.held_back;
+
+    // stimulus and sink
+    rx_queue.delete();
+    rx_queue_at.delete();
+    rx_queue_gap.delete();
+    rx_starts.delete();
+    xi_queue.delete();
+    xi_queue_first.delete();
+    xi_queue_at.delete();
+    xi_taken.delete();
+    next_tag        = 1;
+    ready_mode      = 1;
+    ready_duty      = 70;
+    ready_burst     = 0;
+    prev_desc_valid = 0;
+    prev_desc_taken = 0;
+    prev_desc_data  = '0;
+    present_since   = 0;
+    last_ready_low  = 0;
+    last_take       = -100;
+    write_waiting   = 0;
+    write_timed     = 0;
+    twin            = null;
+    model_write_at  = -1;
+    twin_write_at   = -1;
+
+    // descriptor lists and counter baselines
+    desc_log.delete();
+    wanted.delete();
+    wanted_from        = 0;
+    session_first      = null;
+    session_owner      = null;
+    session_frames     = 0;
+    session_bytes      = 0;
+    session_bad_crc    = 0;
+    sent_frames        = 0;
+    sent_candidates    = 0;
+    sessions_closed    = 0;
+    timeouts_seen      = 0;
+    crc_errors_sent    = 0;
+    descriptors_before = 0;
+    foreach (counters_before[index])
+      counters_before[index] = 0;
+
+    start_up();
+
+    // the registers that a part wrote are back at their reset values
+    reg_check(REG_CONTROL);
+    reg_check(REG_TIMEOUT);
+    reg_check(REG_SIZE_LIMIT);
+    check_counters();
+  endtask
+
+  // MAIN
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cycles=%d", cycle_limit));
+    loopback = $test$plusargs("loopback");
+    dump     = $test$plusargs("dump");
+    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    start_up();
 
     -> run_started;
     run_test();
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
index ed1fc58..42305fb 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -20,7 +20,7 @@ cells=(sim/cells/*.sv)
 
 runs=("+test=workload" "+test=closes" "+test=crc" "+test=overrun" "+test=ordering" "+test=install"
       "+test=resets" "+test=registers" "+test=contract" "+test=protocol" "+test=random +seed=1"
-      "+test=random +seed=2")
+      "+test=nvme +seed=2")
 if [ $# -gt 0 ]; then
   runs=("$@")
 fi
