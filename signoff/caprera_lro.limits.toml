kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.711

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORT BUDGETS
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "xi_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "pay_*"
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER AND ROUTING
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# OUTLINE
# The L of 268.92 x 179.28 um without its north-east quarter, the outline that 63% utilization gives
[[goal]]
figure = "die_area_um2"
min = 48211
max = 48213

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_payload_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_frame_starts_per_kcycle"
min = 500

[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

[[goal]]
figure = "bench_payload_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_descriptor_latency_max_cycles"
max = 22
