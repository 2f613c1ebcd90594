name = "caprera_lro_rect"
include = "signoff/caprera_lro_rect.limits.toml"
design = "$build/design.json"

[vars]
build = "build/rect"

# Release 4.0 is release 3.0's function and speed grade in a rectangular outline. Its design description
# is release 3.0's, which names the patched copy of the RTL and testbench under build/fast. It has its
# own synthesis and layout, on the updated kit alone.
[files]
synth = "$build/flow/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# INSTALL CLOSE BENCH
# The sign-off bench closes session entry 17 by an install only where its random traffic has 18
# sessions open as that entry's key is reinstalled, and the register accesses at 5 ns move that
# traffic against the core cycles. At 640 ps none of its runs does it, so the install reason's bit
# of that entry goes untested. This bench opens a session in every entry and closes each one by a
# reinstall with TIMEOUT at 0, at any core period, and judges every descriptor and the counters.
# The sign-off counts it for coverage and mutants, but not at a release run.
[[extra_bench]]
top = "lro_install_close_tb"
files = ["build/fast/src/tb/lro_tb_pkg.sv", "benches/lro_install_close_tb.sv"]
plusargs = ["+test=install_close"]

# MODES
# The shared constraints take this level's core period in ps, and with it the port budgets as shares of
# the period and the crossings' bound.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "640" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "640" }

# MACROS
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement, so the functional mode is compared with both test inputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rx_tkeep[0]"]
reason = "a beat always keeps byte lane 0, so the parser reads only lanes 63 to 1"

[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 22 bits, so write data bits 31 to 22 are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port reset asserts asynchronously and is released through u_reg_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so each reset pin drives its own domain's reset directly while the tester holds it inactive during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "the register port's request is held until the core acknowledges it, and enters the core through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "the core's acknowledge is held until the request falls, and returns to reg_clk through u_regs.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_address", "u_regs.held_data"]
reason = "written on reg_clk when an access starts and held until it is acknowledged, and taken into the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "written in the core the cycle before the acknowledge rises and held until the next access, and taken on reg_clk only once the synchronized acknowledge is seen"

# UPDATED KIT
# Every corner times the kit update's Liberty, with dont_use on the banned cells, and extracts with its
# raised capacitance. The kit has one set of extraction rules for all corners.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/*_SS_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/*_TT_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/*_FF_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

# FROZEN DESIGN
# The chip keeps the ports that release 3.0 has. Outline, pins, pin order and everything inside are new.
[frozen]
start = "build/fast/final.def"
keep = ["ports"]

# POWER SOURCES
# Generated by signoff/bump_sources.py from DIE_AREA in rect/config.mk, not yet on the straps. One bump of each rail every 50 um,
# the rails half a pitch apart. A line holds one bump, a 20 um pad fed at the crossings of its rail's
# M9 and M8 straps under it. Run it again after the outline or the grid changes.
[power]
sources.VDD = [
    ["M9", 9.000, 42.000],
    ["M9", 59.000, 42.000],
    ["M9", 109.000, 42.000],
    ["M9", 159.000, 42.000],
    ["M9", 209.000, 42.000],
    ["M9", 259.000, 42.000],
    ["M9", 9.000, 92.000],
    ["M9", 59.000, 92.000],
    ["M9", 109.000, 92.000],
    ["M9", 159.000, 92.000],
    ["M9", 209.000, 92.000],
    ["M9", 259.000, 92.000],
]
sources.VSS = [
    ["M9", 34.000, 17.000],
    ["M9", 84.000, 17.000],
    ["M9", 134.000, 17.000],
    ["M9", 184.000, 17.000],
    ["M9", 234.000, 17.000],
    ["M9", 34.000, 67.000],
    ["M9", 84.000, 67.000],
    ["M9", 134.000, 67.000],
    ["M9", 184.000, 67.000],
    ["M9", 234.000, 67.000],
    ["M9", 34.000, 117.000],
    ["M9", 84.000, 117.000],
    ["M9", 134.000, 117.000],
    ["M9", 184.000, 117.000],
    ["M9", 234.000, 117.000],
]
