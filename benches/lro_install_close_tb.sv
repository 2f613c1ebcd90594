`timescale 1ns/1ps

module lro_install_close_tb;
  import lro_tb_pkg::*;

  localparam int CYCLE_LIMIT = 20000;
  localparam int PAYLOAD     = 64;

  // CLOCKS
  real  period_ns  = 0.640;
  real  reg_period = 5.0;
  logic clk        = 1'b0;
  logic reg_clk    = 1'b0;

  // PORTS
  logic         rst_n      = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         rx_tvalid  = 1'b0;
  logic [511:0] rx_tdata   = '0;
  logic [63:0]  rx_tkeep   = '0;
  logic         rx_tlast   = 1'b0;
  logic [15:0]  rx_tuser   = '0;
  logic         xi_valid   = 1'b0;
  logic [127:0] xi_data    = '0;
  logic         xi_first   = 1'b0;
  logic         xi_ready;
  logic         pay_tvalid;
  logic [511:0] pay_tdata;
  logic [63:0]  pay_tkeep;
  logic         pay_tlast;
  logic [63:0]  pay_tuser;
  logic         pay_tdest;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready = 1'b1;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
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

  initial begin
    #1.713;
    forever begin
      #(reg_period / 2.0) reg_clk = 1'b1;
      #(reg_period / 2.0) reg_clk = 1'b0;
    end
  end

  // STATE
  lro_random  rng = new(64'd1);
  fc_exchange exchanges[NUM_SESSIONS];
  bit [127:0] expected[$];
  bit [127:0] taken[$];
  int         cycle        = 0;
  int         errors       = 0;
  int         placed_beats = 0;
  bit         checking     = 0;
  bit         finished     = 0;
  string      test_name    = "install_close";

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // OUTPUT MONITOR
  // Outputs are read at the falling edge, between the edges that change them. With desc_ready
  // held high every cycle with desc_valid high is one descriptor taken.
  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (checking) begin
      if ($isunknown({desc_valid, pay_tvalid, xi_ready}))
        fail("desc_valid, pay_tvalid or xi_ready unknown");
      if (desc_valid === 1'b1)
        taken.push_back(desc_data);
      if (pay_tvalid === 1'b1 && pay_tdest === 1'b1)
        placed_beats++;
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input bit [7:0] index, input bit [31:0] value,
                            output bit [31:0] data);
    int guard;
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = index;
    reg_wdata = value;
    reg_req   = 1'b1;
    guard     = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s", reg_name(index)));
    data    = reg_rdata;
    reg_req = 1'b0;
    guard   = 0;
    while (reg_ack !== 1'b0 && guard < 200) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after %s", reg_name(index)));

    // A falling edge of reg_clk can fall on a rising edge of clk, so return on a falling edge
    // of clk. An install beat offered in that time step would race the edge that takes it.
    @(negedge clk);
  endtask

  task automatic reg_write(bit [7:0] index, bit [31:0] value);
    bit [31:0] data;
    reg_access(1, index, value, data);
  endtask

  task automatic reg_expect(bit [7:0] index, bit [31:0] value);
    bit [31:0] data;
    reg_access(0, index, 0, data);
    if (data !== value)
      fail($sformatf("%s reads %0d, expected %0d", reg_name(index), data, value));
  endtask

  // INSTALL LINK
  // A beat is offered at the falling edge and taken at the next rising edge when xi_ready,
  // a register output, is already high.
  task automatic xi_beat(bit [127:0] beat, bit first);
    int guard;
    xi_valid = 1'b1;
    xi_data  = beat;
    xi_first = first;
    guard    = 0;
    while (xi_ready !== 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    if (xi_ready !== 1'b1)
      fail("xi_ready stays low");
    @(negedge clk);
    xi_valid = 1'b0;
  endtask

  task automatic install(fc_exchange exchange);
    xi_beat(exchange.install_header(1), 1);
    xi_beat(exchange.install_state(), 0);
  endtask

  // RECEIVE STREAM
  task automatic send(fc_frame frame, int gap);
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    for (int beat = 0; beat < frame.beats(); beat++) begin
      frame.beat(beat, rng, data, keep, last);
      rx_tvalid = 1'b1;
      rx_tdata  = data;
      rx_tkeep  = keep;
      rx_tlast  = last;
      rx_tuser  = frame.tag;
      @(negedge clk);
    end
    rx_tvalid = 1'b0;
    rx_tlast  = 1'b0;
    wait_cycles(gap);
  endtask

  // Each exchange has a set of its own (0x10 ^ index), so an install closes exactly one session.
  function automatic fc_exchange new_exchange(int index);
    fc_exchange exchange;
    exchange            = new(24'h100000, 16'(index), 16'hFFFF);
    exchange.way        = index % TABLE_WAYS;
    exchange.generation = 7'd1;
    exchange.buffer     = rng.next64();
    exchange.remaining  = 32'h0001_0000;
    exchange.resume     = 32'(rng.range(0, 4096));
    exchange.next_ro    = exchange.resume + 32'(rng.range(0, 4096));
    exchange.seq_id     = 8'(index);
    exchange.seq_cnt    = 16'(rng.next32());
    return exchange;
  endfunction

  function automatic fc_frame data_frame(fc_exchange exchange, int index);
    fc_frame frame;
    frame = new();
    frame.take_exchange(exchange);
    frame.seq_id          = exchange.seq_id;
    frame.seq_cnt         = exchange.seq_cnt;
    frame.parameter_field = exchange.next_ro;
    frame.payload_length  = PAYLOAD;
    frame.set_end_sequence(0);
    frame.set_fill(index % 4);
    frame.tag             = 16'(16'h0100 + index);
    frame.build(rng);
    return frame;
  endfunction

  function automatic bit [127:0] install_close(fc_exchange exchange, fc_frame frame);
    bit [127:0] data;
    data           = '0;
    data[63:0]     = exchange.buffer + 64'(frame.parameter_field - exchange.resume);
    data[85:64]    = 22'(PAYLOAD);
    data[93:86]    = 8'd1;
    data[101:94]   = exchange.set;
    data[103:102]  = 2'(exchange.way);
    data[106:104]  = 3'(REASON_INSTALL);
    data[107]      = 1'b1;
    data[127:112]  = frame.tag;
    return data;
  endfunction

  // RUN
  // Every entry holds an open session when the installs start, and TIMEOUT is 0, so each
  // reinstall closes one entry with reason install and nothing else can close it.
  initial begin
    fc_frame frame;
    int      guard;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    $display("test %s period %0.3f ns", test_name, period_ns);
    if (test_name != "install_close") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    // resets
    wait_cycles(40);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(8);
    checking = 1;
    wait_cycles(TABLE_SETS + 12);
    reg_write(REG_TIMEOUT, 32'd0);
    reg_expect(REG_TIMEOUT, 32'd0);

    // one exchange and one open session per entry
    for (int index = 0; index < NUM_SESSIONS; index++) begin
      exchanges[index] = new_exchange(index);
      install(exchanges[index]);
    end
    wait_cycles(8);
    for (int index = 0; index < NUM_SESSIONS; index++) begin
      frame = data_frame(exchanges[index], index);
      expected.push_back(install_close(exchanges[index], frame));
      send(frame, 2);
    end
    wait_cycles(40);
    reg_expect(REG_SESSIONS, NUM_SESSIONS);
    if (taken.size() != 0)
      fail($sformatf("%0d descriptors before the reinstalls", taken.size()));

    // reinstall every exchange in entry order
    for (int index = 0; index < NUM_SESSIONS; index++) begin
      exchanges[index].generation = exchanges[index].generation + 7'd1;
      exchanges[index].buffer     = rng.next64();
      install(exchanges[index]);
    end
    guard = 0;
    while (taken.size() < NUM_SESSIONS && guard < 2000) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(40);

    // judge
    if (taken.size() != NUM_SESSIONS)
      fail($sformatf("%0d descriptors taken, expected %0d", taken.size(), NUM_SESSIONS));
    for (int index = 0; index < NUM_SESSIONS && index < taken.size(); index++)
      if (taken[index] !== expected[index])
        fail($sformatf("descriptor %0d: reason %0d set %0d tag %h, expected reason %0d set %0d tag %h (%h against %h)",
                       index, taken[index][106:104], taken[index][101:94], taken[index][127:112],
                       expected[index][106:104], expected[index][101:94], expected[index][127:112],
                       taken[index], expected[index]));
    if (placed_beats != 2 * NUM_SESSIONS)
      fail($sformatf("%0d placed payload beats, expected %0d", placed_beats, 2 * NUM_SESSIONS));
    reg_expect(REG_SESSIONS, 0);
    reg_expect(REG_OPENED, NUM_SESSIONS);
    reg_expect(REG_PLACED, NUM_SESSIONS);
    reg_expect(REG_DESCRIPTORS, NUM_SESSIONS);
    reg_expect(REG_INSTALLS, 2 * NUM_SESSIONS);
    reg_expect(REG_INSTALL_DROPS, 0);
    reg_expect(REG_TIMEOUTS, 0);
    $display("install closes judged: %0d of %0d entries", taken.size(), NUM_SESSIONS);
    finish_run();
  end

endmodule
