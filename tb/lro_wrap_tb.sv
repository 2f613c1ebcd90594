`timescale 1ns/1ps

module lro_wrap_tb;
  import lro_tb_pkg::*;

  caprera_lro_tb bench ();

  bit [31:0] preset_value [NUM_COUNTERS];
  bit [31:0] previous [NUM_COUNTERS];
  bit        wrapped [NUM_COUNTERS];
  bit        watching = 0;
  bit        judged   = 0;

  // PRESET THROUGH THE HIERARCHY
`ifdef NETLIST
`include "counter_presets.svh"
`else
  task automatic preset_counters();
    for (int index = 0; index < NUM_COUNTERS; index++)
      bench.dut.u_regs.counter[index] = preset_value[index];
  endtask

  task automatic release_counters();
  endtask
`endif

  // Every counter is set to all ones on a quiet link before the registers run starts its
  // own traffic, and the model with it, so the first event of each counter wraps it to 0.
  initial begin
    foreach (preset_value[index])
      preset_value[index] = 32'hFFFFFFFF;
    @(bench.run_started);
    @(negedge bench.clk);
    preset_counters();
    foreach (preset_value[index]) begin
      bench.model.counters[index] = preset_value[index];
      previous[index]             = preset_value[index];
      wrapped[index]              = 0;
    end
    @(negedge bench.clk);
    release_counters();
    $display("counters preset to 0x%08h at cycle %0d", preset_value[0], bench.cycle);
    watching = 1;
  end

  // WRAP WATCH
  // Counters only count up until the first CLEAR, so a counter that leaves all ones has
  // wrapped. The runs read every counter after its events, and each read is judged against
  // the model.
  always @(posedge bench.clk) begin
    if (watching && !judged) begin
      foreach (previous[index]) begin
        if (previous[index] == 32'hFFFFFFFF && bench.model.counters[index] != 32'hFFFFFFFF)
          wrapped[index] = 1;
        previous[index] = bench.model.counters[index];
      end
      if (bench.reg_req === 1'b1 && bench.reg_we === 1'b1 && bench.reg_addr === REG_CLEAR)
        judge();
    end
  end

  task automatic judge();
    int count;
    judged = 1;
    count  = 0;
    foreach (wrapped[index]) begin
      if (wrapped[index])
        count++;
      else
        bench.bench_fail($sformatf("counter %s did not wrap before CLEAR", reg_name(8'(REG_RX_FRAMES + index))));
    end
    $display("counters wrapped before CLEAR: %0d of %0d", count, NUM_COUNTERS);
  endtask

  final begin
    if (!judged)
      $display("BENCH FAIL the run wrote no CLEAR, so the wrap was not judged");
  end

endmodule
