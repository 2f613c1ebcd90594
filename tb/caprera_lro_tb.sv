`timescale 1ns/1ps

module caprera_lro_tb;
  import lro_tb_pkg::*;
  import lro_model_pkg::*;

  // CLOCKS
  real  period_ns   = 0.711;
  real  reg_period  = 5.0;
  logic clk         = 1'b0;
  logic reg_clk     = 1'b0;

  // PORTS
  logic         rst_n       = 1'b0;
  logic         reg_rst_n   = 1'b0;
  logic         rx_tvalid   = 1'b0;
  logic [511:0] rx_tdata    = '0;
  logic [63:0]  rx_tkeep    = '0;
  logic         rx_tlast    = 1'b0;
  logic [15:0]  rx_tuser    = '0;
  logic         xi_valid    = 1'b0;
  logic [127:0] xi_data     = '0;
  logic         xi_first    = 1'b0;
  logic         xi_ready;
  logic         pay_tvalid;
  logic [511:0] pay_tdata;
  logic [63:0]  pay_tkeep;
  logic         pay_tlast;
  logic [63:0]  pay_tuser;
  logic         pay_tdest;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready  = 1'b0;
  logic         reg_req     = 1'b0;
  logic         reg_we      = 1'b0;
  logic [7:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  caprera_lro dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rx_tvalid  (rx_tvalid),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_tuser   (rx_tuser),
    .xi_valid   (xi_valid),
    .xi_data    (xi_data),
    .xi_first   (xi_first),
    .xi_ready   (xi_ready),
    .pay_tvalid (pay_tvalid),
    .pay_tdata  (pay_tdata),
    .pay_tkeep  (pay_tkeep),
    .pay_tlast  (pay_tlast),
    .pay_tuser  (pay_tuser),
    .pay_tdest  (pay_tdest),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  string      test_name   = "workload";
  int         seed        = 1;
  int         cycle       = 0;
  int         cycle_limit = 100000;
  int         bench_errors = 0;
  bit         checking    = 0;
  bit         finished    = 0;
  lro_model   model       = null;
  lro_random  rng         = null;
  lro_random  noise       = null;
  int         num_sessions = NUM_SESSIONS;
  int         next_tag    = 1;

  // core reset request, applied by the cycle loop
  logic       rst_n_next  = 1'b0;

  // receive driver
  fc_frame    rx_queue[$];
  int         rx_queue_at[$];
  int         rx_queue_gap[$];
  fc_frame    rx_frame    = null;
  int         rx_beat     = 0;
  int         rx_last_end = -10;
  int         rx_last_start = -10;
  int         rx_starts[$];

  // install driver
  bit [127:0] xi_queue[$];
  bit         xi_queue_first[$];
  int         xi_queue_at[$];
  int         xi_taken[$];
  bit         xi_abort    = 0;

  // descriptor sink
  int         ready_mode  = 1;       // 0 low, 1 high, 2 random, 3 bursts
  int         ready_duty  = 70;
  int         ready_burst = 0;
  bit         prev_desc_valid  = 0;
  bit         prev_desc_taken  = 0;
  bit [127:0] prev_desc_data   = '0;
  int         present_since    = 0;
  int         last_ready_low   = 0;
  int         last_take        = -100;

  // figures
  int         pay_window_start = -1;
  int         pay_window_beats = 0;
  bit         drain_measure    = 0;
  int         drain_first      = -1;
  int         drain_last       = -1;
  int         drain_count      = 0;
  bit [511:0] probe_data       = '0;
  int         probe_cycle      = -1;
  int         probe_latency    = -1;

  // outputs as seen by the checks, from the DUT or, in loopback, from the model
  bit         loopback         = 0;
  bit         dump             = 0;
  logic         seen_pay_tvalid = 1'b0;
  logic [511:0] seen_pay_tdata  = '0;
  logic [63:0]  seen_pay_tkeep  = '0;
  logic         seen_pay_tlast  = 1'b0;
  logic [63:0]  seen_pay_tuser  = '0;
  logic         seen_pay_tdest  = 1'b0;
  logic         seen_desc_valid = 1'b0;
  logic [127:0] seen_desc_data  = '0;
  logic         seen_xi_ready   = 1'b0;

  // register port
  int         reg_first        = 0;
  int         reg_last         = 0;
  bit         write_waiting    = 0;   // a write that takes effect once reg_ack is seen
  bit [7:0]   write_index      = '0;
  bit [31:0]  write_value      = '0;

  // A write whose order against one frame is free goes to two models, each in a cycle of
  // its own, and the run keeps the model that the design follows.
  lro_model   twin             = null;
  int         twin_errors      = 0;   // errors of the model when the twin was taken
  bit         write_timed      = 0;
  int         model_write_at   = -1;
  int         twin_write_at    = -1;
  bit [7:0]   timed_index      = '0;
  bit [31:0]  timed_value      = '0;

  // start of the run's own sequence, after the reset and the first frame
  event       run_started;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    int high_ps;
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // The register clock starts off phase and its period has no common multiple with the
  // core clock's, so the handshake sees every phase.
  initial begin
    #1.713;
    forever begin
      #(reg_period / 2.0) reg_clk = 1'b1;
      #(reg_period / 2.0) reg_clk = 1'b0;
    end
  end

  // CYCLE LOOP
  always @(negedge clk) begin
    if (model != null && !finished) begin
      cycle = cycle + 1;
      if (cycle > cycle_limit) begin
        bench_fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      rst_n = rst_n_next;
      model.note_reset(cycle, rst_n);
      if (twin != null)
        twin.note_reset(cycle, rst_n);
      apply_acknowledged_write();
      apply_timed_write();
      sample_outputs();
      check_outputs();
      drive_inputs();
      take_descriptor();
      if (dump)
        dump_cycle();
      model.step(cycle, rst_n, rx_tvalid, rx_tdata, rx_tkeep, rx_tlast, rx_tuser, xi_valid, xi_data, xi_first,
                 seen_xi_ready);
      if (twin != null)
        twin.step(cycle, rst_n, rx_tvalid, rx_tdata, rx_tkeep, rx_tlast, rx_tuser, xi_valid, xi_data, xi_first,
                  seen_xi_ready);
    end
  end

  // The core applies a write before reg_ack rises, so the model takes it in the first
  // core cycle in which reg_ack is seen high.
  task automatic apply_acknowledged_write();
    if (write_waiting && reg_ack === 1'b1) begin
      model.apply_register_write(write_index, write_value);
      if (twin != null)
        twin.apply_register_write(write_index, write_value);
      write_waiting = 0;
    end
  endtask

  task automatic apply_timed_write();
    if (cycle == model_write_at)
      model.apply_register_write(timed_index, timed_value);
    if (twin != null && cycle == twin_write_at)
      twin.apply_register_write(timed_index, timed_value);
  endtask

  // OUTPUT SAMPLING
  task automatic sample_outputs();
    pay_beat_t expected;
    int        ready;
    bit        found;
    if (!loopback) begin
      seen_pay_tvalid = pay_tvalid;
      seen_pay_tdata  = pay_tdata;
      seen_pay_tkeep  = pay_tkeep;
      seen_pay_tlast  = pay_tlast;
      seen_pay_tuser  = pay_tuser;
      seen_pay_tdest  = pay_tdest;
      seen_desc_valid = desc_valid;
      seen_desc_data  = desc_data;
      seen_xi_ready   = xi_ready;
      return;
    end
    expected        = model.expected_pay(cycle);
    seen_pay_tvalid = expected.valid && !expected.maybe;
    seen_pay_tdata  = expected.data;
    seen_pay_tkeep  = expected.keep;
    seen_pay_tlast  = expected.last;
    seen_pay_tuser  = expected.user;
    seen_pay_tdest  = expected.dest;
    seen_desc_data  = model.peek(found);
    seen_desc_valid = found && !model.reset_active;
    ready           = model.expected_xi_ready(cycle);
    if (ready == 2)
      ready = !model.reset_active && cycle >= model.reset_release + TABLE_SETS + 2;
    seen_xi_ready   = ready[0];
  endtask

  // stimulus trace for comparison with other models of the specification
  task automatic dump_cycle();
    if (rst_n !== 1'b1)
      $display("DUMP %0d reset", cycle);
    if (rx_tvalid === 1'b1)
      $display("DUMP %0d rx %h %h %0d %h", cycle, rx_tdata, rx_tkeep, rx_tlast, rx_tuser);
    if (xi_valid === 1'b1)
      $display("DUMP %0d xi %0d %h %0d", cycle, xi_first, xi_data, seen_xi_ready);
    if (desc_ready !== 1'b1)
      $display("DUMP %0d ready_low", cycle);
    if (seen_desc_valid === 1'b1 && desc_ready === 1'b1)
      $display("DUMP %0d desc %h", cycle, seen_desc_data);
    if (seen_pay_tvalid === 1'b1)
      $display("DUMP %0d pay %h %0d %h %0d", cycle, seen_pay_tkeep, seen_pay_tlast, seen_pay_tuser, seen_pay_tdest);
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs();
    pay_beat_t expected;
    int        ready_expected;

    if (!checking)
      return;

    // no unknown control output once the reset has acted
    if ($isunknown(seen_pay_tvalid) || $isunknown(seen_desc_valid) || $isunknown(seen_xi_ready) ||
        $isunknown(reg_ack))
      bench_fail($sformatf("unknown control output: pay_tvalid=%b desc_valid=%b xi_ready=%b reg_ack=%b",
                           seen_pay_tvalid, seen_desc_valid, seen_xi_ready, reg_ack));

    // payload stream
    expected = model.expected_pay(cycle);
    if (seen_pay_tvalid === 1'b1) begin
      if (!expected.valid) begin
        bench_fail($sformatf("unexpected payload beat data[63:0]=%h last=%b dest=%b", seen_pay_tdata[63:0], seen_pay_tlast,
                             seen_pay_tdest));
      end else if (seen_pay_tdata !== expected.data || seen_pay_tkeep !== expected.keep || seen_pay_tlast !== expected.last ||
                   seen_pay_tuser !== expected.user || seen_pay_tdest !== expected.dest) begin
        bench_fail($sformatf("payload beat of rx cycle %0d differs\n      expected keep=%h last=%b user=%h dest=%b data[63:0]=%h data ok=%0b\n      seen     keep=%h last=%b user=%h dest=%b data[63:0]=%h",
                             cycle - PAY_DELAY, expected.keep, expected.last, expected.user, expected.dest,
                             expected.data[63:0], seen_pay_tdata === expected.data, seen_pay_tkeep, seen_pay_tlast, seen_pay_tuser,
                             seen_pay_tdest, seen_pay_tdata[63:0]));
      end
    end else if (expected.valid && !expected.maybe) begin
      bench_fail($sformatf("payload beat of rx cycle %0d missing", cycle - PAY_DELAY));
    end
    if (pay_window_start >= 0 && cycle >= pay_window_start && cycle < pay_window_start + 1000 &&
        seen_pay_tvalid === 1'b1)
      pay_window_beats++;
    if (probe_cycle >= 0 && probe_latency < 0 && seen_pay_tvalid === 1'b1 && seen_pay_tdata === probe_data)
      probe_latency = cycle - probe_cycle;

    // descriptor link
    if (seen_desc_valid === 1'b1) begin
      if (prev_desc_valid && !prev_desc_taken && seen_desc_data !== prev_desc_data && !model.in_assert_window(cycle))
        bench_fail($sformatf("seen_desc_data changed while not taken: %h to %h", prev_desc_data, seen_desc_data));
      if (!prev_desc_valid || prev_desc_taken)
        present_since = cycle;
    end else if (prev_desc_valid && !prev_desc_taken && !model.in_assert_window(cycle) && !model.core_idle(cycle)) begin
      bench_fail("seen_desc_valid fell before the descriptor was taken");
    end
    if (model.core_idle(cycle) && seen_desc_valid !== 1'b0)
      bench_fail("seen_desc_valid high during core reset");

    // install link
    ready_expected = model.expected_xi_ready(cycle);
    if (ready_expected != 2 && seen_xi_ready !== ready_expected[0])
      bench_fail($sformatf("seen_xi_ready is %b, expected %0d", seen_xi_ready, ready_expected));
    model.observe_xi_ready(cycle, seen_xi_ready);
    if (twin != null)
      twin.observe_xi_ready(cycle, seen_xi_ready);
  endtask

  // INPUT DRIVERS
  task automatic drive_inputs();
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit         start;

    // receive stream
    if (rx_frame == null && rx_queue.size() > 0) begin
      if (rx_queue_at[0] >= 0) begin
        start = cycle >= rx_queue_at[0];
        if (cycle > rx_queue_at[0])
          bench_fail($sformatf("frame due at cycle %0d started late", rx_queue_at[0]));
      end else begin
        start = cycle > rx_last_end + rx_queue_gap[0] && cycle >= rx_last_start + 2;
      end
      if (start) begin
        rx_frame = rx_queue.pop_front();
        void'(rx_queue_at.pop_front());
        void'(rx_queue_gap.pop_front());
        rx_beat  = 0;
        rx_last_start = cycle;
        rx_starts.push_back(cycle);
      end
    end
    if (rx_frame != null) begin
      rx_frame.beat(rx_beat, noise, data, keep, last);
      rx_tvalid = 1'b1;
      rx_tdata  = data;
      rx_tkeep  = keep;
      rx_tlast  = last;
      rx_tuser  = rx_frame.tag;
      if (probe_cycle == -2) begin
        probe_data  = data;
        probe_cycle = cycle;
      end
      rx_beat++;
      if (last) begin
        rx_frame    = null;
        rx_last_end = cycle;
      end
    end else begin
      rx_tvalid = 1'b0;
      rx_tlast  = noise.chance(50);
      rx_tkeep  = noise.next64();
      rx_tuser  = 16'(noise.next32());
    end

    // install link: a beat is held until taken
    if (xi_abort) begin
      xi_queue.delete();
      xi_queue_first.delete();
      xi_queue_at.delete();
      xi_abort = 0;
    end
    if (xi_queue.size() > 0 && cycle >= xi_queue_at[0]) begin
      xi_valid = 1'b1;
      xi_data  = xi_queue[0];
      xi_first = xi_queue_first[0];
      if (seen_xi_ready === 1'b1) begin
        xi_taken.push_back(cycle);
        void'(xi_queue.pop_front());
        void'(xi_queue_first.pop_front());
        void'(xi_queue_at.pop_front());
      end
    end else begin
      xi_valid = 1'b0;
      xi_data  = {noise.next64(), noise.next64()};
      xi_first = noise.chance(50);
    end

    // descriptor sink
    case (ready_mode)
      0:       desc_ready = 1'b0;
      1:       desc_ready = 1'b1;
      2:       desc_ready = noise.chance(ready_duty);
      default: begin
        if (ready_burst == 0) begin
          desc_ready  = !desc_ready;
          ready_burst = desc_ready ? rng.range(1, 12) : rng.range(1, 6);
        end
        ready_burst--;
      end
    endcase
    if (desc_ready !== 1'b1)
      last_ready_low = cycle;
  endtask

  task automatic take_descriptor();
    bit taken;
    taken = checking && seen_desc_valid === 1'b1 && desc_ready === 1'b1;
    if (taken) begin
      model.take(cycle, seen_desc_data, present_since, last_ready_low, last_take);
      if (twin != null)
        twin.take(cycle, seen_desc_data, present_since, last_ready_low, last_take);
      last_take = cycle;
      if (drain_measure) begin
        if (drain_first < 0)
          drain_first = cycle;
        drain_last = cycle;
        drain_count++;
      end
    end
    prev_desc_valid = seen_desc_valid === 1'b1;
    prev_desc_taken = taken;
    prev_desc_data  = seen_desc_data;
  endtask

  // RUN END
  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    total    = bench_errors + (model != null ? model.errors : 0);
    if (model != null)
      $display("timeout and install closes held back for a frame's descriptor: %0d", model.held_back);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_traffic();
    int guard;
    guard = 0;
    while ((rx_queue.size() > 0 || rx_frame != null || xi_queue.size() > 0) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 5000)
      bench_fail("stimulus still waiting after 5000 cycles");
  endtask

  // Waits until every frame has left, every session has closed and every descriptor was taken.
  task automatic wait_quiet(int limit = 6000);
    int guard;
    int saved_mode;
    wait_traffic();
    saved_mode = ready_mode;
    if (ready_mode == 0)
      ready_mode = 1;
    guard = 0;
    while (!(model.quiet() && (twin == null || twin.quiet())) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (!model.quiet())
      bench_fail($sformatf("model not quiet after %0d cycles: %0d descriptors pending, %0d sessions open", limit,
                           model.pending_descriptors(), model.open_sessions()));
    wait_cycles(30);
    ready_mode = saved_mode;
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input bit [7:0] index, input bit [31:0] value, output bit [31:0] data);
    int guard;
    data = '0;
    if (loopback) begin
      @(negedge reg_clk);
      reg_first = cycle;
      repeat (6) @(negedge reg_clk);
      reg_last = cycle;
      data     = write ? 32'h0 : model.register_value(index);
      if (write && (!write_timed || loopback))
        model.apply_register_write(index, value);
      if (dump && write)
        $display("DUMP %0d write %02h %h", cycle, index, value);
      repeat (2) @(negedge reg_clk);
      return;
    end
    @(negedge reg_clk);
    reg_we        = write;
    reg_addr      = index;
    reg_wdata     = value;
    reg_req       = 1'b1;
    reg_first     = cycle;
    write_waiting = write && !write_timed;
    write_index   = index;
    write_value   = value;
    guard     = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 200);
    if (reg_ack !== 1'b1)
      bench_fail($sformatf("no reg_ack for %s", reg_name(index)));
    data     = reg_rdata;
    reg_last = cycle;
    reg_req  = 1'b0;
    if (!write_timed)
      apply_acknowledged_write();
    write_waiting = 0;
    guard    = 0;
    while (reg_ack !== 1'b0 && guard < 200) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack !== 1'b0)
      bench_fail($sformatf("reg_ack stuck high after %s", reg_name(index)));
    reg_wdata = 32'(noise.next32());
    reg_addr  = 8'(noise.next32());
    reg_we    = noise.chance(50);
  endtask

  task automatic reg_read(input bit [7:0] index, output bit [31:0] data);
    reg_access(0, index, 0, data);
  endtask

  task automatic reg_check(bit [7:0] index);
    bit [31:0] data;
    reg_access(0, index, 0, data);
    model.check_read(index, data, reg_first, reg_last);
    if (twin != null)
      twin.check_read(index, data, reg_first, reg_last);
  endtask

  task automatic reg_write(bit [7:0] index, bit [31:0] value);
    bit [31:0] data;
    reg_access(1, index, value, data);
  endtask

  task automatic check_counters();
    for (int index = REG_RX_FRAMES; index <= REG_OVERRUNS; index++)
      reg_check(8'(index));
    reg_check(REG_SESSIONS);
  endtask

  task automatic show_counters();
    $display("counters: rx %0d candidates %0d placed %0d descriptors %0d opened %0d crc %0d contract %0d lost %0d installs %0d removes %0d drops %0d timeouts %0d overruns %0d",
             model.counters[0], model.counters[1], model.counters[2], model.counters[3], model.counters[4],
             model.counters[5], model.counters[6], model.counters[7], model.counters[8], model.counters[9],
             model.counters[10], model.counters[11], model.counters[12]);
  endtask

  // TWIN MODEL
  task automatic twin_start();
    twin               = model.twin();
    twin_errors        = model.errors;
    model.hold_reports = 1;
    twin.hold_reports  = 1;
  endtask

  // Keeps the model that the design followed, among those that the write's window allows.
  task automatic twin_settle(bit model_allowed, bit twin_allowed, output bit took_twin);
    int model_new;
    int twin_new;
    model_new = model.errors - twin_errors;
    twin_new  = twin.errors - twin_errors;
    took_twin = 0;
    if (!(model_allowed && model_new == 0)) begin
      if (twin_allowed && twin_new == 0) begin
        model     = twin;
        took_twin = 1;
      end else begin
        bench_fail($sformatf("the design follows neither allowed order of the %s write", reg_name(timed_index)));
        $display("  with the write after the frame (%s, %0d errors):", model_allowed ? "allowed" : "not allowed",
                 model_new);
        foreach (model.held_reports[index])
          if (index < 10)
            $display("    %s", model.held_reports[index]);
        $display("  with the write before the frame (%s, %0d errors):", twin_allowed ? "allowed" : "not allowed",
                 twin_new);
        foreach (twin.held_reports[index])
          if (index < 10)
            $display("    %s", twin.held_reports[index]);
      end
    end
    model.hold_reports = 0;
    model.held_reports.delete();
    twin           = null;
    model_write_at = -1;
    twin_write_at  = -1;
  endtask

  // STIMULUS
  function automatic fc_exchange new_exchange(int way, int set = -1);
    fc_exchange exchange;
    bit [23:0]  s_id;
    bit [15:0]  ox_id;
    bit [15:0]  rx_id;
    s_id  = 24'(rng.next32());
    ox_id = 16'(rng.next32());
    rx_id = 16'(rng.next32());
    if (set >= 0)
      rx_id[7:0] = 8'(set) ^ s_id[23:16] ^ s_id[15:8] ^ s_id[7:0] ^ ox_id[15:8] ^ ox_id[7:0] ^ rx_id[15:8];
    exchange            = new(s_id, ox_id, rx_id);
    exchange.way        = way;
    exchange.generation = 7'(rng.next32());
    exchange.buffer     = rng.next64();
    exchange.resume     = rng.next32();
    exchange.remaining  = 32'h0100_0000;
    exchange.seq_id     = 8'(rng.next32());
    exchange.seq_cnt    = 16'(rng.next32());
    exchange.next_ro    = exchange.resume + 32'(rng.range(0, 4096));
    return exchange;
  endfunction

  task automatic xi_push(bit [127:0] beat, bit first, int at = -1);
    xi_queue.push_back(beat);
    xi_queue_first.push_back(first);
    xi_queue_at.push_back(at);
  endtask

  task automatic install(fc_exchange exchange, int at = -1);
    xi_push(exchange.install_header(1), 1, at < 0 ? -1 : at - 1);
    xi_push(exchange.install_state(), 0, at);
  endtask

  task automatic remove(fc_exchange exchange, int at = -1);
    xi_push(exchange.install_header(2), 1, at);
  endtask

  // reinstall with a new generation and a new buffer
  task automatic reinstall(fc_exchange exchange, int at = -1);
    exchange.generation = exchange.generation + 7'd1;
    exchange.buffer     = rng.next64();
    exchange.resume     = exchange.next_ro - 32'(rng.range(0, 512));
    install(exchange, at);
  endtask

  function automatic fc_frame data_frame(fc_exchange exchange, int payload, bit end_sequence = 0, int fill = -1);
    fc_frame frame;
    frame = new();
    frame.take_exchange(exchange);
    frame.seq_id          = exchange.seq_id;
    frame.seq_cnt         = exchange.seq_cnt;
    frame.parameter_field = exchange.next_ro;
    frame.payload_length  = payload;
    frame.f_ctl           = 24'(rng.next32()) & 24'hE73FF4;
    frame.f_ctl[3]        = 1'b1;
    frame.set_end_sequence(end_sequence);
    frame.set_fill(fill >= 0 ? fill : rng.range(0, 3));
    frame.d_id            = 24'(rng.next32());
    frame.cs_ctl          = 8'(rng.next32());
    frame.tag             = 16'(next_tag);
    next_tag++;
    exchange.seq_cnt      = exchange.seq_cnt + 16'd1;
    exchange.next_ro      = exchange.next_ro + 32'(payload);
    if (end_sequence) begin
      exchange.seq_id  = exchange.seq_id + 8'd1;
      exchange.seq_cnt = 16'(rng.next32());
    end
    return frame;
  endfunction

  // two-beat frames take 5 to 68 bytes of payload and fill together
  function automatic fc_frame two_beat_frame(fc_exchange exchange, bit end_sequence = 0);
    int fill;
    int total;
    fill  = rng.range(0, 3);
    total = exchange.vlan ? rng.range(1, 64) : rng.range(5, 68);
    if (total - fill < 1)
      fill = 0;
    return data_frame(exchange, total - fill, end_sequence, fill);
  endfunction

  function automatic fc_frame other_frame(int length);
    fc_frame frame;
    frame            = new();
    frame.ethertype  = 16'h0800;
    frame.raw_length = length;
    frame.tag        = 16'(next_tag);
    next_tag++;
    return frame;
  endfunction

  task automatic send(fc_frame frame, int gap = 0);
    if (frame.length == 0)
      frame.build(rng);
    rx_queue.push_back(frame);
    rx_queue_at.push_back(-1);
    rx_queue_gap.push_back(gap);
  endtask

  task automatic send_at(fc_frame frame, int at);
    if (frame.length == 0)
      frame.build(rng);
    rx_queue.push_back(frame);
    rx_queue_at.push_back(at);
    rx_queue_gap.push_back(0);
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload":  test_workload();
      "closes":    test_closes();
      "crc":       test_crc();
      "overrun":   test_overrun();
      "ordering":  test_ordering();
      "install":   test_install();
      "resets":    test_resets();
      "registers": test_registers();
      "contract":  test_contract();
      "protocol":  test_protocol();
      "random":    test_random();
      default:     bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic install_pool(ref fc_exchange pool[$], input int count, input int vlan_every = 0);
    fc_exchange exchange;
    for (int index = 0; index < count; index++) begin
      exchange = new_exchange(index % TABLE_WAYS, (index * 29 + 11) % TABLE_SETS);
      if (vlan_every > 0 && index % vlan_every == vlan_every - 1)
        exchange.vlan = 1;
      pool.push_back(exchange);
      install(exchange);
    end
    wait_traffic();
    wait_cycles(8);
  endtask

  task automatic random_frame(ref fc_exchange pool[$], input int long_percent, output fc_frame frame);
    fc_exchange exchange;
    int kind;
    int beats;
    int payload;
    int fill;
    int header;
    kind     = rng.range(0, 99);
    exchange = pool[rng.range(0, pool.size() - 1)];
    if (kind < 12) begin
      frame = other_frame(rng.chance(60) ? rng.range(14, 64) : rng.range(65, 700));
      return;
    end
    if (kind < 20) begin
      exchange = new_exchange(0);
      frame    = data_frame(exchange, rng.range(1, 300));
      return;
    end
    header = exchange.vlan ? 64 : 60;
    fill   = rng.range(0, 3);
    beats  = rng.range(0, 99) < long_percent ? rng.range(8, 40) : rng.range(1, 5);
    if (beats == 1 && exchange.vlan)
      beats = 2;
    if (beats == 1)
      payload = rng.range(1, 4 - fill > 0 ? 4 - fill : 1);
    else
      payload = rng.range(64 * (beats - 1) + 1, 64 * beats) - header - fill;
    if (payload < 1) begin
      payload = 1;
      fill    = 0;
    end
    if (payload + header + fill <= 64 && beats > 1)
      payload = 65 - header - fill;

    // sequence disturbances
    if (kind < 24)
      exchange.next_ro = exchange.next_ro + 32'(rng.range(1, 64));
    else if (kind < 27)
      exchange.seq_cnt = exchange.seq_cnt + 16'd2;
    else if (kind < 29)
      exchange.seq_id = exchange.seq_id + 8'd1;
    frame = data_frame(exchange, payload, rng.chance(7), fill);
    if (kind >= 29 && kind < 33)
      frame.bad_crc = 1;
    if (kind >= 33 && kind < 35)
      frame.r_ctl = 8'h06;
    if (kind >= 35 && kind < 37)
      frame.parameter_field = exchange.resume - 32'(rng.range(1, 40));
  endtask

  // earliest start on the receive line, two cycles after the previous start at least
  function automatic int line_free_at();
    int free_at;
    if (rx_frame != null)
      free_at = cycle + (rx_frame.beats() - rx_beat) + 1;
    else
      free_at = rx_last_end + 1 > cycle + 1 ? rx_last_end + 1 : cycle + 1;
    if (free_at < rx_last_start + 2)
      free_at = rx_last_start + 2;
    return free_at;
  endfunction

  // The one case kept out is a contract violator within a few cycles of an install, because
  // the specification does not say whether its lookup delays the table write.
  task automatic random_traffic(ref fc_exchange pool[$], input int count, input int long_percent,
                                input int install_percent);
    fc_frame frame;
    fc_frame contract_frame;
    fc_exchange exchange;
    int start;
    int gap;
    int guard;
    int last_install;
    last_install = -100;
    for (int index = 0; index < count; index++) begin
      random_frame(pool, long_percent, frame);
      frame.build(rng);
      gap = rng.chance(55) ? 0 : (rng.chance(70) ? rng.range(1, 4) : rng.range(5, 40));

      // reinstalls and removes meet the traffic anywhere
      if (rng.range(0, 99) < install_percent && xi_queue.size() == 0) begin
        exchange = pool[rng.range(0, pool.size() - 1)];
        if (rng.chance(25)) begin
          remove(exchange);
          install(exchange);
        end else begin
          reinstall(exchange);
        end
        last_install = cycle;
      end

      // keep the reorder buffer clear of its depth
      while (rx_queue.size() > 0)
        @(posedge clk);
      guard = 0;
      while (model.outstanding > 96 && guard < 2000) begin
        @(posedge clk);
        guard++;
      end
      start = line_free_at() + gap;
      send_at(frame, start);

      // a contract violation now and then: a one-beat frame and another start one cycle later
      if (frame.beats() == 1 && rng.chance(10) && xi_queue.size() == 0 && cycle > last_install + 40) begin
        random_frame(pool, 0, contract_frame);
        contract_frame.build(rng);
        send_at(contract_frame, start + 1);
      end
    end
    wait_traffic();
  endtask

  // WORKLOAD
  task automatic test_workload();
    fc_exchange pool[$];
    int first_frame;
    int window;
    int figure;
    int span;

    reg_write(REG_TIMEOUT, 200);
    reg_write(REG_SIZE_LIMIT, MAX_DATA_FIELD + 400);
    install_pool(pool, num_sessions + 4, 5);

    // line rate: back-to-back two-beat frames of one exchange per entry, each extending its own session
    first_frame = rx_starts.size();
    probe_cycle = -2;
    for (int index = 0; index < 560; index++)
      send(two_beat_frame(pool[index % num_sessions], rng.chance(8)));
    for (int index = 0; index < num_sessions; index++)
      send(two_beat_frame(pool[index], 1));
    while (rx_starts.size() <= first_frame && cycle < cycle_limit)
      @(posedge clk);
    window           = rx_starts[first_frame] + PAY_DELAY;
    pay_window_start = window;
    wait_quiet();

    // backlog built with desc_ready low, then drained
    ready_mode = 0;
    for (int index = 0; index < 110; index++)
      send(two_beat_frame(pool[index % pool.size()], 1));
    wait_traffic();
    wait_cycles(40);
    drain_measure = 1;
    ready_mode    = 1;
    wait_quiet();
    drain_measure = 0;

    // mixed traffic for activity
    reg_write(REG_SIZE_LIMIT, 'h10000);
    fork
      random_traffic(pool, 120, 10, 3);
      begin
        wait_cycles(100);
        check_counters();
      end
    join
    wait_quiet();
    check_counters();

    $display("FIGURE payload_beats_per_kcycle %0d", pay_window_beats);
    $display("FIGURE frame_starts_per_kcycle %0d", model.covered_starts(window, window + 1000));
    span   = drain_last - drain_first + 1;
    figure = drain_count >= 1000 ? 0 : (span > 0 ? (drain_count * 1000) / span : 0);
    if (drain_count >= 1000)
      figure = 1000;
    $display("FIGURE descriptors_per_kcycle %0d", figure);
    $display("FIGURE payload_latency_cycles %0d", probe_latency);
    $display("FIGURE descriptor_latency_max_cycles %0d", model.latency_max);
    $display("descriptors measured for latency: %0d, drained %0d in %0d cycles", model.latency_count,
             drain_count, span);
    if (pay_window_beats < 1000)
      bench_fail("payload beats per kcycle below 1000");
    if (model.covered_starts(window, window + 1000) < 500)
      bench_fail("frame starts per kcycle below 500");
    if (figure < 1000)
      bench_fail("descriptors per kcycle below 1000");
    if (probe_latency != PAY_DELAY)
      bench_fail("payload latency is not 16 cycles");
    if (model.latency_max > DESC_LATENCY || model.latency_count == 0)
      bench_fail("descriptor latency figure out of bound");
  endtask

  // CLOSE REASONS AND AGING
  task automatic test_closes();
    fc_exchange pool[$];
    fc_exchange a;
    fc_exchange b;
    fc_exchange c;
    fc_exchange d;
    fc_exchange upper;
    fc_frame    frame;
    int         timeout;
    int         start;
    int         gaps[4];

    timeout = 48;
    reg_write(REG_TIMEOUT, timeout);
    install_pool(pool, num_sessions + 4, 0);
    a = pool[num_sessions];
    b = pool[num_sessions + 1];
    c = pool[num_sessions + 2];

    // offset, sequence count and sequence id breaks inside back-to-back traffic
    send(two_beat_frame(a));
    send(two_beat_frame(a));
    a.next_ro = a.next_ro + 32'd100;
    send(two_beat_frame(a));
    send(two_beat_frame(a));
    a.seq_cnt = a.seq_cnt + 16'd5;
    send(two_beat_frame(a));
    send(two_beat_frame(a));
    a.seq_id = a.seq_id + 8'd3;
    send(two_beat_frame(a));
    a.next_ro = a.next_ro - 32'd7;
    send(two_beat_frame(a));
    send(two_beat_frame(a, 1));
    send(two_beat_frame(a), 3);
    wait_quiet();

    // size limit reached by back-to-back frames
    reg_write(REG_SIZE_LIMIT, MAX_DATA_FIELD + 256);
    for (int index = 0; index < 14; index++)
      send(data_frame(b, 40, 0, 1));
    wait_quiet();
    reg_write(REG_SIZE_LIMIT, 1000);
    for (int index = 0; index < 3; index++)
      send(data_frame(b, 30));
    wait_quiet();

    // 255 frames close a session
    reg_write(REG_SIZE_LIMIT, 32'h003FFFFF);
    for (int index = 0; index < 262; index++)
      send(data_frame(c, 5, 0, 0));
    wait_quiet();
    reg_write(REG_SIZE_LIMIT, 'h10000);

    // second frame at TIMEOUT - 1, TIMEOUT, TIMEOUT + 1 and TIMEOUT + 2 cycles after the first
    gaps = '{timeout - 1, timeout, timeout + 1, timeout + 2};
    foreach (gaps[index]) begin
      start = cycle + 10;
      send_at(two_beat_frame(a), start);
      send_at(two_beat_frame(a), start + gaps[index]);
      wait_quiet();
    end

    // a timeout three cycles after the first beat of an End_Sequence frame is ordered before it
    start = cycle + 10;
    send_at(two_beat_frame(a), start);
    send_at(two_beat_frame(a, 1), start + 7 + timeout - 3);
    wait_quiet();

    // S1 in the pending cycle and in the timeout cycle, with a long frame
    for (int offset = 0; offset < 2; offset++) begin
      start = cycle + 10;
      send_at(two_beat_frame(a), start);
      send_at(data_frame(a, 400), start + timeout + offset);
      wait_quiet();
    end

    // timeouts of one to three cycles against back-to-back frames
    for (int short_timeout = 1; short_timeout <= 3; short_timeout++) begin
      reg_write(REG_TIMEOUT, short_timeout);
      for (int index = 0; index < 12; index++)
        send(index % 3 == 2 ? data_frame(pool[index % 4], 3, 0, 1) : two_beat_frame(pool[index % 2]),
             index % 4 == 3 ? short_timeout : 0);
      wait_quiet();
    end
    reg_write(REG_TIMEOUT, timeout);

    // SEQ_CNT wraps inside a session
    b.seq_cnt = 16'hFFFE;
    for (int index = 0; index < 4; index++)
      send(two_beat_frame(b, index == 3));
    wait_quiet();

    // the default size limit with long frames, and a long timeout
    reg_write(REG_SIZE_LIMIT, 'h10000);
    reg_write(REG_TIMEOUT, 2600);
    for (int index = 0; index < 46; index++)
      send(data_frame(c, 1500));
    wait_quiet(8000);
    reg_write(REG_TIMEOUT, timeout);

    // a timeout and an install close due on one entry: install in the same cycle
    for (int offset = -1; offset <= 1; offset++) begin
      start = cycle + 10;
      send_at(two_beat_frame(c), start);
      reinstall(c, start + 7 + timeout - 4 + offset);
      wait_traffic();
      wait_cycles(timeout + 20);
      send(two_beat_frame(c, 1));
      wait_quiet();
    end

    // error closes: CRC and overrun inside a session
    send(two_beat_frame(b));
    send(two_beat_frame(b));
    frame = two_beat_frame(b);
    frame.bad_crc = 1;
    send(frame);
    send(two_beat_frame(b));
    frame = data_frame(b, 200);
    frame.parameter_field = b.resume - 32'd3;
    b.next_ro = frame.parameter_field + 32'd200;
    send(frame);
    send(two_beat_frame(b, 1));
    wait_quiet();

    // install close of an idle session, then frames of the new install
    send(two_beat_frame(c));
    send(two_beat_frame(c));
    wait_traffic();
    wait_cycles(20);
    reinstall(c);
    wait_traffic();
    wait_cycles(20);
    send(two_beat_frame(c));
    send(two_beat_frame(c, 1));
    wait_quiet();

    // a lower way installed with the same key breaks the session with reason install
    d = pool[num_sessions + 3];
    send(two_beat_frame(d));
    wait_traffic();
    wait_cycles(12);
    upper = new_exchange(0);
    upper.s_id = d.s_id;
    upper.ox_id = d.ox_id;
    upper.rx_id = d.rx_id;
    upper.set = d.set;
    upper.way = 0;
    upper.buffer = rng.next64();
    upper.resume = d.next_ro;
    upper.remaining = 32'h10000;
    upper.generation = d.generation;
    install(upper);
    wait_traffic();
    wait_cycles(12);
    send(two_beat_frame(d));
    send(two_beat_frame(d, 1));
    wait_quiet();
    remove(upper);
    wait_traffic();
    wait_cycles(10);

    // aggregation disabled gives every placed frame its own descriptor
    reg_write(REG_CONTROL, 0);
    send(two_beat_frame(a));
    send(two_beat_frame(a));
    frame = two_beat_frame(a);
    frame.bad_crc = 1;
    send(frame);
    wait_quiet();
    reg_write(REG_CONTROL, 1);

    // with aggregation off, frames of an exchange with an open session bypass it and leave
    // ahead of its descriptor, which an install close then gives
    reg_write(REG_TIMEOUT, 400);
    send(two_beat_frame(b));
    wait_traffic();
    wait_cycles(10);
    reg_write(REG_CONTROL, 0);
    send(two_beat_frame(b));
    b.seq_cnt = b.seq_cnt + 16'd4;
    send(two_beat_frame(b));
    send(two_beat_frame(b));
    wait_traffic();
    wait_cycles(20);
    reinstall(b);
    wait_quiet();
    reg_write(REG_CONTROL, 1);
    reg_write(REG_TIMEOUT, timeout);

    // TIMEOUT = 0 never closes a session
    reg_write(REG_TIMEOUT, 0);
    send(two_beat_frame(b));
    wait_traffic();
    wait_cycles(700);
    send(two_beat_frame(b, 1));
    wait_quiet();

    // Idle counts saturate, so a TIMEOUT written after more than 4096 idle cycles closes
    // every session at once. desc_ready stays low across the write, because the closes begin
    // in a cycle before reg_ack rises that the model cannot know.
    for (int index = 0; index < num_sessions; index++)
      send(two_beat_frame(pool[index]));
    wait_traffic();
    wait_cycles(4200);
    ready_mode = 0;
    reg_write(REG_TIMEOUT, 300);
    wait_cycles(num_sessions + 20);
    ready_mode = 1;
    wait_quiet();
    reg_write(REG_TIMEOUT, timeout);

    // every entry ages out once traffic stops
    reg_write(REG_TIMEOUT, 200);
    for (int index = 0; index < num_sessions; index++)
      send(two_beat_frame(pool[index]));
    wait_traffic();
    wait_cycles(20);
    reg_check(REG_SESSIONS);
    wait_quiet();
    reg_check(REG_SESSIONS);
    check_counters();
  endtask

  // CRC, FILL AND END LANES
  task automatic test_crc();
    fc_exchange pool[$];
    fc_exchange exchange;
    fc_frame    frame;
    int         header;
    int         length;
    int         fill;
    int         payload;
    int         count;

    reg_write(REG_TIMEOUT, 100);
    install_pool(pool, 8, 2);
    count = 0;

    // every end lane of two- and three-beat frames, fill 0 to 3, in bursts
    for (int beats = 2; beats <= 3; beats++)
      for (int lane = 1; lane <= 64; lane++) begin
        exchange = pool[count % 8];
        header   = exchange.vlan ? 64 : 60;
        length   = 64 * (beats - 1) + lane;
        fill     = (lane + beats) % 4;
        payload  = length - header - fill;
        if (payload < 1) begin
          fill    = 0;
          payload = length - header;
        end
        frame         = data_frame(exchange, payload, count % 11 == 10, fill);
        frame.bad_crc = (lane + 3 * beats) % 7 == 0;
        send(frame);
        count++;
      end

    // one-beat frames: 1 to 4 bytes of payload and fill
    for (int total = 1; total <= 4; total++)
      for (fill = 0; fill < total; fill++) begin
        exchange      = pool[2 * (count % 4)];
        frame         = data_frame(exchange, total - fill, 0, fill);
        frame.bad_crc = (total + fill) % 2 == 0;
        send(frame);
        count++;
      end

    // long frames with and without errors inside bursts
    for (int index = 0; index < 12; index++) begin
      exchange = pool[index % 8];
      send(two_beat_frame(exchange));
      frame         = data_frame(exchange, rng.range(400, 2000), 0, index % 4);
      frame.bad_crc = index % 3 != 2;
      send(frame);
      send(two_beat_frame(exchange));
    end
    wait_quiet();

    // frames that are not candidates, each with an installed key
    exchange = pool[0];
    for (int variant = 0; variant < 9; variant++) begin
      frame = two_beat_frame(exchange);
      case (variant)
        0: frame.ethertype = 16'h8914;
        1: frame.r_ctl = 8'h06;
        2: frame.type_code = 8'h01;
        3: frame.df_ctl = 8'h40;
        4: frame.f_ctl[3] = 1'b0;
        5: begin
          frame.payload_length = 0;
          frame.set_fill(2);
        end
        6: frame.vlan_tci = 16'h0FFF;
        7: begin
          frame.vlan = 1;
          frame.ethertype = 16'h0800;
        end
        default: frame.bad_crc = 1;
      endcase
      send(frame, 1);
      send(two_beat_frame(pool[1]));
    end
    send(other_frame(14));
    send(other_frame(60));
    send(other_frame(64));
    send(other_frame(65), 2);
    send(other_frame(1500));
    wait_quiet();

    // a frame that never had a session reports its CRC error with reason single
    reg_write(REG_CONTROL, 0);
    for (int index = 0; index < 4; index++) begin
      frame         = two_beat_frame(pool[index]);
      frame.bad_crc = index % 2 == 0;
      send(frame);
    end
    frame         = data_frame(pool[4], 900);
    frame.bad_crc = 1;
    send(frame);
    wait_quiet();
    reg_write(REG_CONTROL, 1);
    check_counters();
  endtask

  // PLACEMENT WINDOW AND OVERRUN
  task automatic window_frame(fc_exchange exchange, bit [31:0] offset, int payload, int gap = 1);
    fc_frame frame;
    exchange.next_ro = offset;
    frame = data_frame(exchange, payload, 1);
    send(frame, gap);
  endtask

  task automatic test_overrun();
    fc_exchange pool[$];
    fc_exchange exchange;

    reg_write(REG_TIMEOUT, 100);
    install_pool(pool, 4, 0);
    exchange = pool[0];

    // narrow window: edges on both sides
    exchange.resume    = 32'h0001_0000;
    exchange.remaining = 32'd300;
    reinstall_keep(exchange);
    window_frame(exchange, 32'h0000_FFF6, 40);
    window_frame(exchange, 32'h0001_0000, 300);
    window_frame(exchange, 32'h0001_0000 + 300 - 40, 41);
    window_frame(exchange, 32'h0001_0000 + 299, 1);
    window_frame(exchange, 32'h0001_0000 + 300, 10);
    window_frame(exchange, 32'h0000_FF00, 700);
    window_frame(exchange, 32'h0001_0000 - 32'd4100, 100);
    window_frame(exchange, 32'h0001_0000 + 100, 100);
    wait_quiet();

    // 2112-byte limit of the data field
    exchange.resume    = 32'h0000_0000;
    exchange.remaining = 32'h0010_0000;
    reinstall_keep(exchange);
    window_frame(exchange, 32'h0000_1000, 2112);
    window_frame(exchange, 32'h0000_2000, 2113);
    window_frame(exchange, 32'h0000_3000, 3000);
    window_frame(exchange, 32'h0000_4000, 2100);
    wait_quiet();

    // empty window
    exchange.remaining = 0;
    reinstall_keep(exchange);
    window_frame(exchange, 32'h0000_1000, 100);
    wait_quiet();

    // host address wraps at 2^64, offsets past 2^32 are compared without wrap
    exchange           = pool[1];
    exchange.buffer    = 64'hFFFF_FFFF_FFFF_FF80;
    exchange.resume    = 32'hFFFF_FF00;
    exchange.remaining = 32'h0000_1000;
    reinstall_keep(exchange);
    exchange.next_ro = 32'hFFFF_FFC0;
    send(data_frame(exchange, 64));
    send(data_frame(exchange, 64));
    send(data_frame(exchange, 64, 1));
    wait_quiet();

    // overrun frames in the middle of sessions
    exchange           = pool[2];
    exchange.resume    = 32'h0000_0000;
    exchange.remaining = 32'h0000_0400;
    reinstall_keep(exchange);
    exchange.next_ro = 32'h0000_0100;
    for (int index = 0; index < 8; index++)
      send(data_frame(exchange, 120));
    exchange.next_ro = 32'h0000_0380;
    send(data_frame(exchange, 2200));
    send(data_frame(exchange, 64, 1));
    wait_quiet();
    check_counters();
  endtask

  // reinstall with the window already set in the exchange
  task automatic reinstall_keep(fc_exchange exchange);
    exchange.generation = exchange.generation + 7'd1;
    install(exchange);
    wait_traffic();
    wait_cycles(6);
  endtask

  // ORDERING, FULL TABLES AND BUFFERS
  task automatic test_ordering();
    fc_exchange pool[$];
    fc_exchange exchange;
    fc_frame    frame;
    bit [31:0]  lost;
    int         singles;
    int         start;
    int         lengths[4];

    reg_write(REG_TIMEOUT, 4000);
    install_pool(pool, num_sessions + 4, 0);

    // open a session in every entry
    for (int index = 0; index < num_sessions; index++)
      send(two_beat_frame(pool[index]));
    wait_traffic();
    wait_cycles(20);
    reg_check(REG_SESSIONS);

    // full table: frames of further exchanges get their own descriptors
    for (int index = 0; index < 4; index++)
      send(two_beat_frame(pool[num_sessions + index]));

    // line-rate single frames interleaved with frames that extend the open sessions
    for (int index = 0; index < 300; index++) begin
      if (index % 5 == 4)
        send(two_beat_frame(pool[index % num_sessions]));
      else
        send(other_frame(rng.range(20, 64)));
    end
    wait_traffic();
    wait_cycles(40);

    // an install close of the idle session in the last entry, which a waiting exchange takes
    reinstall(pool[num_sessions - 1]);
    wait_traffic();
    wait_cycles(10);
    send(two_beat_frame(pool[num_sessions + 2]));
    wait_traffic();
    wait_cycles(10);
    reg_check(REG_SESSIONS);

    // a break and the close of the same one-beat frame share their ordering time
    exchange = pool[3];
    exchange.seq_cnt = exchange.seq_cnt + 16'd9;
    send(data_frame(exchange, 2, 1, 1));

    // an End_Sequence frame frees an entry, and a waiting exchange takes it
    send(two_beat_frame(pool[5], 1), 4);
    send(two_beat_frame(pool[num_sessions + 1]), 4);
    send(two_beat_frame(pool[num_sessions + 1]));
    wait_traffic();
    wait_cycles(30);

    // descriptors taken in bursts while traffic runs
    ready_mode = 3;
    for (int index = 0; index < 200; index++) begin
      case (index % 4)
        0: send(other_frame(rng.range(20, 200)));
        1: send(two_beat_frame(pool[(index * 7) % num_sessions], rng.chance(20)));
        2: send(data_frame(pool[(index * 3) % num_sessions], rng.range(1, 4), 0, 0));
        default: send(other_frame(rng.range(20, 64)), rng.range(0, 3));
      endcase
    end
    wait_traffic();
    ready_mode = 1;
    wait_cycles(60);

    // close every session with an End_Sequence frame
    for (int index = 0; index < pool.size(); index++)
      send(two_beat_frame(pool[index], 1));
    wait_quiet();

    // full reorder buffer with desc_ready low
    ready_mode = 0;
    wait_cycles(4);
    singles = REORDER_DEPTH + 12;
    for (int index = 0; index < singles; index++)
      send(other_frame(rng.range(20, 64)));
    wait_traffic();
    wait_cycles(40);
    reg_read(REG_DESC_LOST, lost);
    $display("descriptors lost on the full buffer: %0d of %0d", lost, singles);
    model.check_read(REG_DESC_LOST, lost, reg_first, reg_last);
    ready_mode = 1;
    wait_quiet();

    // the next descriptor carries the lost flag, and only that one
    send(two_beat_frame(pool[0], 1));
    send(other_frame(60));
    wait_quiet();

    // a timeout or an install close up to three ordering times either side of a frame of
    // one, two or five beats
    lengths = '{64, 66, 100, 300};
    reg_write(REG_TIMEOUT, 48);
    foreach (lengths[size])
      for (int offset = -3; offset <= 3; offset++)
        for (int kind = 0; kind < 4; kind++) begin
          start = cycle + 10;
          send_at(two_beat_frame(pool[1]), start);
          next_to_close(pool[3], kind, lengths[size], start, start + 7 + 48 + offset);
          wait_quiet();
          start = cycle + 10;
          send_at(two_beat_frame(pool[2]), start);
          reinstall(pool[2], start + 20);
          next_to_close(pool[3], kind, lengths[size], start, start + 25 + offset);
          wait_quiet();
        end
    check_counters();
  endtask

  // A frame of the given length whose ordering time is target: kind 0 has its own
  // descriptor, kind 1 opens and closes a session, kind 2 extends a session without closing
  // it, and kind 3 starts one cycle after a one-beat frame that extends a session.
  task automatic next_to_close(fc_exchange exchange, int kind, int length, int start, int target);
    fc_frame frame;
    fc_frame lead;
    int      first;
    if (kind >= 2)
      send_at(two_beat_frame(exchange), start + 2);
    case (kind)
      0:       frame = other_frame(length);
      1:       frame = data_frame(exchange, length - 60, 1, 0);
      2:       frame = data_frame(exchange, length - 60, 0, 0);
      default: begin
        lead  = data_frame(exchange, 4, 0, 0);
        frame = other_frame(length);
      end
    endcase
    frame.build(rng);
    first = target - 7 - (frame.beats() - 1);
    if (kind == 3)
      send_at(lead, first - 1);
    send_at(frame, first);
  endtask

  // INSTALL LINK
  task automatic expect_taken(int index, int at, string what);
    if (xi_taken.size() <= index || xi_taken[index] != at)
      bench_fail($sformatf("%s: install beat %0d not taken at cycle %0d", what, index, at));
  endtask

  task automatic test_install();
    fc_exchange pool[$];
    fc_exchange x;
    fc_exchange y;
    fc_exchange other;
    fc_frame    frame;
    bit [127:0] beat;
    int         start;
    int         mark;

    reg_write(REG_TIMEOUT, 300);
    install_pool(pool, 6, 0);
    x = pool[1];
    y = pool[2];

    // message framing
    xi_push(x.install_state(), 0);
    beat = y.install_header(1);
    xi_push(beat, 1);
    reinstall(y);
    beat = x.install_header(1);
    beat[71:64] = beat[71:64] ^ 8'h01;
    xi_push(beat, 1);
    xi_push(x.install_state(), 0);
    beat = x.install_header(2);
    beat[71:64] = beat[71:64] ^ 8'h80;
    xi_push(beat, 1);
    xi_push(x.install_header(0), 1);
    xi_push(x.install_header(3), 1);
    beat = x.install_header(1);
    beat[63] = 1'b1;
    beat[127:76] = 52'(rng.next64());
    xi_push(beat, 1);
    xi_push(x.install_state(), 0);
    other = new_exchange(3);
    remove(other);
    wait_traffic();
    wait_cycles(30);
    check_counters();

    // placement follows the write cycle: a + 2, or a + 3 behind a lookup
    for (int offset = 0; offset <= 3; offset++) begin
      start = cycle + 12;
      send_at(two_beat_frame(x, 1), start);
      mark = xi_taken.size();
      reinstall(x, start + offset);
      wait_quiet();
      expect_taken(mark + 1, start + offset, "write timing");
    end

    // reinstall at every offset around two back-to-back frames of an open session
    for (int offset = -8; offset <= 10; offset++) begin
      send(two_beat_frame(x));
      wait_traffic();
      start = cycle + 20;
      send_at(two_beat_frame(x), start);
      send_at(two_beat_frame(x), start + 2);
      mark = xi_taken.size();
      reinstall(x, start + offset);
      wait_traffic();
      wait_cycles(30);
      send(two_beat_frame(x, 1));
      wait_quiet();
      expect_taken(mark + 1, start + offset, $sformatf("reinstall offset %0d", offset));
    end

    // a long frame holds its session, so the install close waits for its end
    send(two_beat_frame(x));
    wait_traffic();
    start = cycle + 20;
    send_at(data_frame(x, 1800), start);
    reinstall(x, start + 10);
    wait_traffic();
    wait_cycles(40);
    send(two_beat_frame(x, 1));
    wait_quiet();

    // remove behind a long frame: its placed beats leave within the bound
    reg_write(REG_CONTROL, 0);
    start = cycle + 20;
    send_at(data_frame(x, 2600), start);
    remove(x, start + 2);
    send(two_beat_frame(x), 2);
    wait_quiet();
    reg_write(REG_CONTROL, 1);
    install(x);
    wait_traffic();

    // the same key in two ways: the lower way is taken
    other = new_exchange(2);
    install(other);
    wait_traffic();
    other.way = 0;
    other.buffer = rng.next64();
    install(other);
    wait_traffic();
    wait_cycles(6);
    send(two_beat_frame(other, 1));
    wait_quiet();
    remove(other);
    wait_traffic();
    other.way = 2;
    wait_cycles(6);
    send(two_beat_frame(other, 1));
    wait_quiet();

    // back-to-back messages with a frame lookup right behind each
    for (int index = 0; index < 6; index++) begin
      install(pool[index]);
      send(two_beat_frame(pool[(index + 3) % 6]));
    end
    wait_quiet();
    check_counters();
  endtask

  // RESETS
  // A frame given as across starts four cycles before the release and runs through it.
  task automatic core_reset_pulse(int hold, fc_frame across = null);
    rst_n_next = 1'b0;
    rx_queue.delete();
    rx_queue_at.delete();
    rx_queue_gap.delete();
    xi_abort = 1;
    if (across != null) begin
      wait_cycles(hold - 4);
      send_at(across, cycle + 1);
      wait_cycles(4);
    end else begin
      wait_cycles(hold);
    end
    ready_mode = 1;
    rst_n_next = 1'b1;
    @(posedge clk);
    model.forget_frames();
  endtask

  task automatic test_resets();
    fc_exchange pool[$];
    fc_exchange full[$];
    fc_frame    frame;
    bit [31:0]  data;
    int         release_cycle;
    int         mark;
    int         guard;

    reg_write(REG_TIMEOUT, 300);
    install_pool(pool, 8, 4);

    // core reset in mid-traffic, with descriptors waiting and sessions open
    ready_mode = 0;
    for (int index = 0; index < 60; index++)
      send(index % 6 == 5 ? other_frame(rng.range(20, 300)) : two_beat_frame(pool[index % 8], rng.chance(10)));
    wait_cycles(70);
    core_reset_pulse(12, other_frame(900));
    release_cycle = cycle;

    // a frame right behind the one across the release, an install and register accesses
    // waiting for the end of the clear
    send(two_beat_frame(pool[0], 1));
    send(two_beat_frame(pool[1]), 3);
    mark = xi_taken.size();
    install(pool[2]);
    wait_cycles(20);
    reg_check(REG_STATUS);
    reg_check(REG_CONTROL);
    reg_check(REG_TIMEOUT);
    reg_check(REG_SIZE_LIMIT);
    guard = 0;
    while (xi_taken.size() <= mark && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    if (xi_taken.size() <= mark || xi_taken[mark] != model.clear_done)
      bench_fail("install offered during the clear not taken in the first cycle of xi_ready");
    wait_quiet();
    reg_check(REG_STATUS);
    check_counters();
    reg_write(REG_STATUS, 1);
    reg_check(REG_STATUS);

    // tag clear: only the reinstalled exchange is placed
    for (int index = 0; index < 8; index++)
      send(two_beat_frame(pool[index], 1));
    wait_quiet();
    for (int index = 0; index < 8; index++)
      if (index != 2)
        install(pool[index]);
    wait_traffic();

    // a register access that arrives during the core reset completes after the release, and
    // the configuration returns to its reset values
    reg_write(REG_CONTROL, 0);
    reg_write(REG_TIMEOUT, 32'h123);
    reg_write(REG_SIZE_LIMIT, 32'h2345);
    fork
      begin
        wait_cycles(3);
        rst_n_next = 1'b0;
        wait_cycles(30);
        rst_n_next = 1'b1;

        // on an idle link the first frame after the release is kept
        send_at(other_frame(64), cycle + 7);
        send(other_frame(200), 1);
      end
      begin
        wait_cycles(8);
        reg_read(REG_CONTROL, data);
        if (reg_last <= model.reset_release || data !== 32'h1)
          bench_fail($sformatf("read during core reset: ack at %0d, release at %0d, data 0x%08h", reg_last,
                               model.reset_release, data));
      end
    join
    model.forget_frames();
    reg_check(REG_STATUS);
    reg_check(REG_TIMEOUT);
    reg_check(REG_SIZE_LIMIT);
    wait_until(model.reset_release + TABLE_SETS + 12);
    for (int index = 0; index < 8; index++)
      install(pool[index]);
    wait_traffic();

    // core reset in mid-install: the header is taken, the state beat is cut off
    send(two_beat_frame(pool[3]));
    wait_traffic();
    wait_cycles(4);
    xi_push(pool[4].install_header(1), 1);
    xi_push(pool[4].install_state(), 0, cycle + 3);
    wait_cycles(1);
    core_reset_pulse(6);
    wait_until(model.reset_release + TABLE_SETS + 12);
    pool[4].generation = pool[4].generation + 7'd1;
    install(pool[4]);
    wait_traffic();
    send(other_frame(100));
    send(two_beat_frame(pool[4]));
    send(two_beat_frame(pool[4], 1));
    wait_quiet();
    check_counters();
    for (int index = 0; index < 8; index++)
      install(pool[index]);
    wait_traffic();

    // register reset alone while frames and sessions keep running in the core
    fork
      begin
        for (int index = 0; index < 120; index++)
          send(two_beat_frame(pool[index % 8], rng.chance(5)), index % 3);
        wait_traffic();
      end
      register_reset_cases();
    join
    wait_quiet();
    check_counters();

    // Every entry holds a session when the core reset asserts. A SESSIONS read that arrives
    // during the reset completes after the release and reads 0, because the sessions were
    // lost at the assertion, more than 24 cycles before the request.
    reg_write(REG_TIMEOUT, 2000);
    install_pool(full, num_sessions, 0);
    foreach (full[index])
      send(two_beat_frame(full[index]));
    wait_traffic();
    wait_cycles(30);
    reg_check(REG_SESSIONS);
    fork
      begin
        rst_n_next = 1'b0;
        wait_cycles(80);
        rst_n_next = 1'b1;
      end
      begin
        wait_cycles(40);
        reg_access(0, REG_SESSIONS, 0, data);
        model.check_read(REG_SESSIONS, data, reg_first, reg_last);
        if (reg_last <= model.reset_release || data !== 32'h0)
          bench_fail($sformatf("SESSIONS read during core reset: ack at %0d, release at %0d, data 0x%08h", reg_last,
                               model.reset_release, data));
      end
    join
    model.forget_frames();
    wait_until(model.reset_release + TABLE_SETS + 12);
  endtask

  task automatic register_reset_cases();
    bit [31:0] data;
    int        guard;

    // reset while the acknowledge is high
    wait_cycles(20);
    @(negedge reg_clk);
    reg_we   = 1'b0;
    reg_addr = REG_TIMEOUT;
    reg_req  = 1'b1;
    guard    = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 100);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) @(negedge reg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      bench_fail($sformatf("register reset: reg_ack %b reg_rdata 0x%08h three cycles after assertion", reg_ack,
                           reg_rdata));
    repeat (3) @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      bench_fail("reg_ack high during register reset");
    reg_rst_n = 1'b1;

    // first access right after the release
    reg_check(REG_TIMEOUT);

    // reset in the middle of a write: done entirely or not at all
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = REG_STATUS;
    reg_wdata = 32'h1;
    reg_req   = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_read(REG_STATUS, data);
    if (data[31:1] !== 0)
      bench_fail($sformatf("STATUS reads 0x%08h after the cut write", data));
    if (data[0] == 1'b0)
      model.apply_register_write(REG_STATUS, 1);
    reg_check(REG_STATUS);
    reg_check(REG_ID);
  endtask

  // REGISTER PORT AND COUNTERS
  task automatic test_registers();
    fc_exchange pool[$];
    fc_exchange exchange;
    fc_frame    frame;
    bit [7:0]   unused[$];
    bit [31:0]  values[4];
    bit         traffic_done;
    int         start;

    // reset values
    for (int index = 0; index <= REG_CLEAR; index++)
      reg_check(8'(index));
    check_counters();

    // unused indices read 0 and ignore writes
    unused = '{8'h07, 8'h08, 8'h0F, 8'h1D, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hC1, 8'hFF};
    foreach (unused[index]) begin
      reg_write(unused[index], rng.next32());
      reg_check(unused[index]);
    end

    // field widths of the configuration registers
    values = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    foreach (values[index]) begin
      reg_write(REG_CONTROL, values[index]);
      reg_write(REG_TIMEOUT, values[index]);
      reg_write(REG_SIZE_LIMIT, values[index]);
      reg_check(REG_CONTROL);
      reg_check(REG_TIMEOUT);
      reg_check(REG_SIZE_LIMIT);
    end
    reg_write(REG_CONTROL, 1);
    reg_write(REG_TIMEOUT, 60);
    reg_write(REG_SIZE_LIMIT, 'h10000);

    // read-only registers ignore writes
    reg_write(REG_ID, rng.next32());
    reg_write(REG_SESSIONS, rng.next32());
    for (int index = REG_RX_FRAMES; index <= REG_OVERRUNS; index++)
      reg_write(8'(index), rng.next32());
    reg_check(REG_ID);
    reg_check(REG_SESSIONS);
    check_counters();

    // STATUS: bit 1 is read-only, bit 0 clears on a written 1
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'hFFFFFFFE);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);

    // an event for every counter
    install_pool(pool, 6, 3);
    xi_push(pool[0].install_state(), 0);
    xi_push(pool[0].install_header(3), 1);
    remove(pool[5]);
    wait_traffic();
    for (int index = 0; index < 5; index++)
      send(two_beat_frame(pool[index % 4]));
    frame = two_beat_frame(pool[0]);
    frame.bad_crc = 1;
    send(frame);
    exchange = pool[1];
    frame = data_frame(exchange, 100);
    frame.parameter_field = exchange.resume - 32'd1;
    send(frame);
    send(two_beat_frame(pool[5]));
    send(other_frame(300));
    exchange = pool[0];
    wait_traffic();
    start = cycle + 10;
    send_at(data_frame(exchange, 2, 0, 0), start);
    send_at(two_beat_frame(exchange), start + 1);
    wait_quiet();
    check_counters();

    // descriptors lost on a full buffer
    ready_mode = 0;
    for (int index = 0; index < REORDER_DEPTH + 5; index++)
      send(other_frame(40));
    wait_traffic();
    wait_cycles(40);
    reg_check(REG_DESC_LOST);
    ready_mode = 1;
    wait_quiet();
    send(other_frame(40));
    wait_quiet();
    check_counters();
    show_counters();

    // counters past 12 bits: one-beat frames that each open and end a session
    for (int chunk = 0; chunk < 7; chunk++) begin
      for (int index = 0; index < 600; index++)
        send(data_frame(pool[index % 4], 4, 1, 0));
      wait_traffic();
    end
    wait_quiet();
    check_counters();

    // CLEAR zeroes every counter
    reg_write(REG_CLEAR, rng.next32());
    check_counters();
    send(two_beat_frame(pool[3], 1));
    send(other_frame(100));
    wait_quiet();
    check_counters();

    // configuration writes that land on a frame between its S1 and E
    reg_write(REG_TIMEOUT, 200);
    write_on_frame(pool[0], REG_CONTROL);
    write_on_frame(pool[0], REG_SIZE_LIMIT);
    reg_write(REG_TIMEOUT, 60);

    // accesses while traffic runs
    traffic_done = 0;
    fork
      begin
        random_traffic(pool, 80, 10, 0);
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          reg_check(8'(rng.range(REG_RX_FRAMES, REG_OVERRUNS)));
          reg_check(8'(rng.range(REG_ID, REG_SESSIONS)));
        end
      end
    join
    wait_quiet();
    check_counters();
  endtask

  // G opens a session, the write is requested 30 cycles later, F continues the session at a
  // sweep of offsets and H continues it after the acknowledge. The model takes the write after
  // F's E and the twin before F's S1, which are the two outcomes allowed for a frame that is
  // between S1 and E when the write lands.
  task automatic write_on_frame(fc_exchange x, bit [7:0] index);
    fc_frame   first;
    fc_frame   frame;
    int        base;
    int        start;
    int        frame_s1;
    int        frame_end;
    int        after;
    int        guard;
    bit        took_twin;
    string     outcomes;

    outcomes = "";
    for (int offset = 4; offset <= 84; offset += 4) begin
      base  = cycle + 20;
      first = two_beat_frame(x);
      frame = data_frame(x, 560, 0, 0);
      send_at(first, base);
      send_at(frame, base + offset);
      start     = base + offset;
      frame_s1  = start + 6;
      frame_end = start + frame.beats() - 1 + 5;
      after     = index == REG_SIZE_LIMIT ? first.payload_length + MAX_DATA_FIELD + 280 : 0;

      twin_start();
      write_timed    = 1;
      timed_index    = index;
      timed_value    = 32'(after);
      model_write_at = loopback ? -1 : frame_end + 1;
      twin_write_at  = frame_s1 - 1;
      wait_until(base + 30);
      reg_write(index, timed_value);
      write_timed = 0;
      start = frame_end - 3;
      if (start < reg_last + 1)
        start = reg_last + 1;
      if (start < cycle + 2)
        start = cycle + 2;
      send_at(two_beat_frame(x), start);

      // The model that the design does not follow keeps a descriptor that never comes.
      wait_traffic();
      guard = 0;
      while (!(model.quiet() && model.errors == twin_errors) && !(twin.quiet() && twin.errors == twin_errors) &&
             guard < 3000) begin
        @(posedge clk);
        guard++;
      end
      wait_cycles(30);
      twin_settle(reg_last >= frame_s1, reg_first <= frame_end, took_twin);
      wait_quiet();
      $display("%s write requested at %0d, acknowledged by %0d, on a frame with S1 %0d and E %0d: %s value",
               reg_name(index), reg_first, reg_last, frame_s1, frame_end, took_twin ? "new" : "old");
      outcomes = {outcomes, took_twin ? " new" : " old"};
      reg_write(index, index == REG_SIZE_LIMIT ? 'h10000 : 1);
      reg_check(index);
    end
    $display("%s write on a frame between S1 and E, F 4 to 84 cycles after G:%s",
             reg_name(index), outcomes);
  endtask

  // FRAME STARTS ONE CYCLE APART
  task automatic test_contract();
    fc_exchange pool[$];
    fc_exchange x;
    fc_frame    first;
    fc_frame    second;
    bit [15:0]  saved_cnt;
    bit [31:0]  saved_ro;
    int         start;

    reg_write(REG_TIMEOUT, 100);
    install_pool(pool, 4, 0);
    x = pool[0];

    // two frames of one exchange one cycle apart: the second passes alone
    for (int length = 1; length <= 3; length++) begin
      start = cycle + 10;
      first = data_frame(x, 3, 0, 1);
      saved_cnt = x.seq_cnt;
      saved_ro  = x.next_ro;
      second = length == 1 ? data_frame(x, 2, 0, 0) : data_frame(x, 64 * length - 70, 0, 0);
      x.seq_cnt = saved_cnt;
      x.next_ro = saved_ro;
      send_at(first, start);
      send_at(second, start + 1);
      send(two_beat_frame(x), 1);
      send(two_beat_frame(x, 1));
      wait_quiet();
    end

    // a chain of one-beat starts, each one cycle after the last
    start = cycle + 10;
    send_at(data_frame(pool[1], 4, 0, 0), start);
    send_at(other_frame(50), start + 1);
    send_at(data_frame(pool[1], 4, 0, 0), start + 2);
    send_at(data_frame(pool[2], 1, 0, 3), start + 3);
    send(two_beat_frame(pool[1], 1), 1);
    send(two_beat_frame(pool[2], 1));
    wait_quiet();

    // violations inside line-rate traffic of open sessions
    for (int index = 0; index < 6; index++) begin
      send(two_beat_frame(pool[index % 4]));
      send(data_frame(pool[(index + 1) % 4], 1, 0, 0));
      start = line_free_at_queue();
      send_at(other_frame(rng.range(14, 64)), start);
    end
    wait_quiet();
    check_counters();
  endtask

  // frames queued back to back end at a known cycle
  function automatic int line_free_at_queue();
    int free_at;
    int last_start;
    int start;
    free_at    = rx_frame != null ? cycle + (rx_frame.beats() - rx_beat) + 1 : cycle + 1;
    if (rx_frame == null && rx_last_end + 1 > free_at)
      free_at = rx_last_end + 1;
    last_start = rx_last_start;
    foreach (rx_queue[index]) begin
      start = rx_queue_at[index] >= 0 ? rx_queue_at[index] : free_at + rx_queue_gap[index];
      if (rx_queue_at[index] < 0 && start < last_start + 2)
        start = last_start + 2;
      free_at    = start + rx_queue[index].beats();
      last_start = start;
    end
    return free_at;
  endfunction

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Cycle 0 of each case is the first header beat. A write in cycle W has its last install
  // beat in cycle W - 2, which the cases keep clear of lookups.
  function automatic fc_frame case_frame(fc_exchange exchange, int beats, bit end_sequence = 0, int gap = 0);
    if (gap > 0)
      exchange.next_ro = exchange.next_ro + 32'(gap);
    return data_frame(exchange, beats == 1 ? 4 : 64 * (beats - 1), end_sequence, 0);
  endfunction

  // new generation and buffer, same window
  task automatic case_reinstall(fc_exchange exchange, int at);
    exchange.generation = exchange.generation + 7'd1;
    exchange.buffer     = rng.next64();
    install(exchange, at);
  endtask

  task automatic case_pair(output fc_exchange x, output fc_exchange y);
    int set;
    set = rng.range(0, TABLE_SETS - 1);
    x = new_exchange(0, set);
    y = new_exchange(1, set);
    x.remaining = 32'h1000_0000;
    y.remaining = 32'h1000_0000;
    install(x);
    install(y);
    wait_traffic();
    wait_cycles(10);
  endtask

  task automatic test_protocol();
    fc_exchange x;
    fc_exchange y;
    fc_exchange z;
    fc_frame    long_frame;
    int         case_beats[2] = '{34, 530};
    int         installs;
    int base;
    int mark;

    reg_write(REG_TIMEOUT, 4);

    // CE-1: an aging close is ordered at the cycle it acts
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 3), base);
    send_at(case_frame(x, 4, 1), base + 7);
    wait_quiet();

    // CE-2: S1 in the cycle an install close acts, then the same with an aging close
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 2), base);
    send_at(case_frame(x, 4), base + 2);
    case_reinstall(x, base + 3);
    wait_quiet();
    for (int offset = 4; offset <= 6; offset++) begin
      base = cycle + 20;
      send_at(case_frame(x, 2), base);
      send_at(case_frame(x, 2), base + offset);
      wait_quiet();
    end

    // CE-3: the install close catches a session opened after the write
    reg_write(REG_TIMEOUT, 1000);
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 4), base);
    remove(x, base + 3);
    wait_quiet(1500);
    reg_write(REG_TIMEOUT, 4);

    // CE-4: a frame that misses after a remove, behind a frame of its exchange that hit
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 3), base);
    send_at(case_frame(y, 2), base + 3);
    send_at(case_frame(y, 1), base + 5);
    remove(y, base + 6);
    wait_quiet();

    // CE-5: a break and the frame's own close in one cycle
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 2), base);
    send_at(case_frame(x, 1, 1, 512), base + 2);
    wait_quiet();

    // CE-6: a header while a state beat is awaited
    case_pair(x, y);
    x.generation = x.generation + 7'd1;
    xi_push(x.install_header(1), 1);
    x.generation = x.generation + 7'd1;
    x.buffer     = rng.next64();
    install(x);
    wait_traffic();
    wait_cycles(6);
    send(case_frame(x, 2));
    send(case_frame(x, 3, 1));
    wait_quiet();
    reg_check(REG_INSTALL_DROPS);

    // CE-7: a remove of way 0 and an install of the same key in way 1 around two frames
    case_pair(x, y);
    remove(y);
    wait_traffic();
    wait_cycles(10);
    base = cycle + 20;
    send_at(case_frame(x, 2), base);
    remove(x, base + 3);
    x.way = 1;
    x.buffer = rng.next64();
    install(x);
    send_at(case_frame(x, 2), base + 8);
    wait_quiet();

    // CE-8: way 0 is installed while A holds its session, the last install putting X back with
    // a new buffer, and B continues A right after it. Eight installs fit into a 34-beat frame,
    // the longest without overrun. The generation returns only after 128 installs, which need a
    // frame of more than 512 beats, and that frame overruns and closes with reason error.
    foreach (case_beats[variant]) begin
      case_pair(x, y);
      z = new_exchange(0, x.set);
      base = cycle + 20;
      long_frame = case_frame(x, case_beats[variant]);
      send_at(long_frame, base);
      installs = case_beats[variant] > 512 ? 128 : 8;
      mark = xi_taken.size();
      for (int count = 1; count < installs; count++) begin
        if (count == 64)
          xi_push(z.install_header(1), 1);
        z.generation = x.generation + 7'(count);
        z.buffer     = rng.next64();
        xi_push(z.install_header(1), 1, count == 1 ? base + 4 : -1);
        xi_push(z.install_state(), 0);
      end
      x.generation = x.generation + 7'(installs);
      x.buffer     = rng.next64();
      install(x);
      send_at(case_frame(x, 2), base + long_frame.beats());
      wait_traffic();
      if (xi_taken.size() != mark + 2 * installs + (installs > 64 ? 1 : 0) ||
          xi_taken[xi_taken.size() - 1] + 3 >= base + long_frame.beats() + 4)
        bench_fail($sformatf("CE-8: the installs did not end before the lookup of B (A of %0d beats)",
                             case_beats[variant]));
      wait_quiet();
      reg_check(REG_INSTALLS);
      reg_check(REG_INSTALL_DROPS);
    end

    // CE-9: an install dropped by the set check leaves the table as it was
    case_pair(x, y);
    y.way = 0;
    begin
      bit [127:0] header;
      header = y.install_header(1);
      header[71:64] = header[71:64] ^ 8'h5A;
      xi_push(header, 1);
      xi_push(y.install_state(), 0);
    end
    wait_traffic();
    wait_cycles(6);
    send(case_frame(x, 2));
    send(case_frame(x, 2, 1));
    wait_quiet();
    reg_check(REG_INSTALL_DROPS);

    // CE-10: an aging close in a cycle with a break and an own close
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 2), base);
    send_at(case_frame(y, 2), base + 2);
    send_at(case_frame(y, 1, 1, 512), base + 4);
    wait_quiet();

    // the longest close wait of the pipeline model
    case_pair(x, y);
    base = cycle + 20;
    send_at(case_frame(x, 3), base);
    send_at(case_frame(y, 1), base + 3);
    send_at(case_frame(y, 4), base + 5);
    case_reinstall(y, base + 6);
    wait_quiet();
    check_counters();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    fc_exchange pool[$];
    bit         traffic_done;

    reg_write(REG_TIMEOUT, rng.chance(30) ? rng.range(1, 40) : rng.range(41, 600));
    if (rng.chance(50))
      reg_write(REG_SIZE_LIMIT, MAX_DATA_FIELD + rng.range(100, 3000));
    install_pool(pool, 24, 4);
    ready_mode = rng.chance(50) ? 2 : 3;
    ready_duty = rng.range(60, 95);
    traffic_done = 0;
    fork
      begin
        random_traffic(pool, 1000, 8, 2);
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          wait_cycles(rng.range(50, 300));
          reg_check(8'(rng.range(REG_RX_FRAMES, REG_OVERRUNS)));
        end
      end
    join
    ready_mode = 1;
    wait_quiet();
    check_counters();
  endtask

  // BENCH SELF-CHECK
  // The CRC against the standard check value, and the parser of the model against the builder.
  task automatic self_check();
    bit [31:0]  crc;
    string      text;
    fc_frame    frame;
    model_frame parsed;
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    fc_exchange exchange;

    text = "123456789";
    crc  = 32'hFFFFFFFF;
    for (int index = 0; index < text.len(); index++)
      crc = crc32_update(crc, text[index]);
    if (~crc !== 32'hCBF43926)
      bench_fail($sformatf("CRC-32 check value 0x%08h", ~crc));

    for (int trial = 0; trial < 40; trial++) begin
      exchange      = new_exchange(trial % 4);
      exchange.vlan = trial % 3 == 0;
      frame         = data_frame(exchange, rng.range(1, 300), trial % 2, trial % 4);
      frame.bad_crc = trial % 5 == 0;
      frame.build(rng);
      parsed = new(0, 0, frame.tag);
      for (int beat = 0; beat < frame.beats(); beat++) begin
        frame.beat(beat, noise, data, keep, last);
        parsed.data.push_back(data);
        parsed.keep.push_back(keep);
        if (last != (beat == frame.beats() - 1))
          bench_fail("frame builder: tlast on the wrong beat");
      end
      parsed.parse_header();
      parsed.parse_trailer();
      if (!parsed.candidate || parsed.crc_ok == frame.bad_crc || parsed.n != frame.payload_length ||
          parsed.s_id != exchange.s_id || parsed.ox_id != exchange.ox_id || parsed.rx_id != exchange.rx_id ||
          parsed.ro != frame.parameter_field || parsed.seq_cnt != frame.seq_cnt || parsed.vlan != frame.vlan ||
          parsed.fill != trial % 4 || parsed.end_sequence != trial % 2 || parsed.length != frame.length)
        bench_fail($sformatf("frame builder and model parser disagree on trial %0d", trial));
    end
    next_tag = 1;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    rng   = new(64'(seed) * 64'h100000001B3 + 64'h5EED);
    noise = new(64'(seed) ^ 64'hC0FFEE);
    model = new(NUM_SESSIONS);
    model.trace = $test$plusargs("trace");
    loopback    = $test$plusargs("loopback");
    dump        = $test$plusargs("dump");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    self_check();

    // both resets from the start
    rst_n_next = 1'b0;
    reg_rst_n  = 1'b0;
    wait_cycles(40);
    checking = 1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    rst_n_next = 1'b1;
    wait_cycles(8);

    reg_check(REG_ID);
    wait_until(model.reset_release + TABLE_SETS + 12);
    reg_check(REG_STATUS);

    // on an idle link the first frame after the reset is kept
    send(other_frame(60));
    wait_quiet();

    -> run_started;
    run_test();
    wait_quiet();
    model.check_coverage();
    finish_run();
  end

endmodule
