# The area-recovered derivative: release 4.0's function, speed grade, pins and macro plan, the core
# clock at 1.5625 GHz, in a rectangle 268.92 um wide and 12 to 20 rows lower than release
# 4.0's. It stands alone because an included file cannot override another; everything but the
# outline and the cell area is as in signoff/caprera_lro_rect.limits.toml.
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 3.0

# Crossings into and out of the register port are bounded to one core period.
[timing]
max_delay_ns = 0.640

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.640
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
# The neighbours on the core clock keep their shares of the period: 320, 390, 285 and 355 ps
# of 711 ps, each rounded up to a tenth of a percent.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_pct = [0.0, 45.1]

[[timing.port]]
name = "xi_*"
modes = ["func"]
input_pct = [0.0, 54.9]
output_pct = [0.0, 54.9]

[[timing.port]]
name = "pay_*"
modes = ["func"]
output_pct = [0.0, 40.1]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
# The macros are accessed as often per cycle as at 711 ps, so their fixed power scales
# with the clock: the 711 ps figures times 711/640, rounded up.
[power]
macro_mw.fakeram_256x128 = 5.56
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeregfile_128x64 = 3.34
macro_mw.fakeregfile_64x64 = 2.78

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# OUTLINE
# The rectangle keeps release 4.0's width of 268.92 um. Its height is a whole row count of
# 0.27 um, 479 to 487 rows, the band in which the recovered cells read 63 +/- 1% utilization;
# release 4.0 has 499.
[[goal]]
figure = "die_width_um"
min = 268.91
max = 268.93

[[goal]]
figure = "die_height_um"
min = 129.32
max = 131.50

[[goal]]
figure = "die_area_um2"
min = 34778
max = 35362

# AREA
# Release 4.0 holds 13,405 um2 of cells, 829 um2 of them hold buffers that stand only ahead of
# scan inputs; at least about 500 um2 of those must be recovered.
[[goal]]
figure = "cell_area_um2"
max = 12900

# THROUGHPUT AND LATENCY, in cycles of the core clock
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

# MARGIN FOR METAL ECOS
# The room that a metal ECO needs at every mode and corner, as in release 2.0. Neither the
# delay that an ECO adds nor hold depends on the period.
[[goal]]
figure = "setup_slack_ns"
min = 0.007

[[goal]]
figure = "hold_slack_ns"
min = 0.007

# POWER
# Release 2.0's 122.2 mW scaled by 711/640 is about 135.8 mW; the goal allows about 3% more
# energy per cycle for the faster grade's upsizing, buffers and clock tree.
[[goal]]
figure = "power_mw"
max = 140
