name = "caprera_lro_fast"
include = "signoff/caprera_lro_fast.limits.toml"
design = "$build/design.json"

[vars]
build = "build/fast"

# Release 3.0 is built anew from release 2.0's function with the timing patch on top, in the copy of the
# RTL and testbench that make writes under build/fast, on the updated kit alone.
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
# What the chip sees stays as release 2.0 has it, which is release 1.0's. Every cell, wire and macro
# inside may move.
[frozen]
start = "build/respin/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER SOURCES
# Generated by signoff/bump_sources.py from the straps of build/flow/final.def. One bump of each rail every 50 um,
# the rails half a pitch apart. A line holds one bump, a 20 um pad fed at the crossings of its rail's
# M9 and M8 straps under it. Run it again after the outline or the grid changes.
[power]
sources.VDD = [
    ["M9", 5.860, 27.460], ["M9", 5.860, 32.860], ["M9", 5.860, 38.260], ["M9", 11.260, 27.460], ["M9", 11.260, 32.860], ["M9", 11.260, 38.260],
    ["M9", 49.060, 27.460], ["M9", 49.060, 32.860], ["M9", 49.060, 38.260], ["M9", 54.460, 27.460], ["M9", 54.460, 32.860], ["M9", 54.460, 38.260], ["M9", 59.860, 27.460], ["M9", 59.860, 32.860], ["M9", 59.860, 38.260],
    ["M9", 97.660, 27.460], ["M9", 97.660, 32.860], ["M9", 97.660, 38.260], ["M9", 103.060, 27.460], ["M9", 103.060, 32.860], ["M9", 103.060, 38.260], ["M9", 108.460, 27.460], ["M9", 108.460, 32.860], ["M9", 108.460, 38.260], ["M9", 113.860, 27.460], ["M9", 113.860, 32.860], ["M9", 113.860, 38.260],
    ["M9", 146.260, 27.460], ["M9", 146.260, 32.860], ["M9", 146.260, 38.260], ["M9", 151.660, 27.460], ["M9", 151.660, 32.860], ["M9", 151.660, 38.260], ["M9", 157.060, 27.460], ["M9", 157.060, 32.860], ["M9", 157.060, 38.260], ["M9", 162.460, 27.460], ["M9", 162.460, 32.860], ["M9", 162.460, 38.260],
    ["M9", 200.260, 27.460], ["M9", 200.260, 32.860], ["M9", 200.260, 38.260], ["M9", 205.660, 27.460], ["M9", 205.660, 32.860], ["M9", 205.660, 38.260], ["M9", 211.060, 27.460], ["M9", 211.060, 32.860], ["M9", 211.060, 38.260],
    ["M9", 248.860, 27.460], ["M9", 248.860, 32.860], ["M9", 248.860, 38.260], ["M9", 254.260, 27.460], ["M9", 254.260, 32.860], ["M9", 254.260, 38.260], ["M9", 259.660, 27.460], ["M9", 259.660, 32.860], ["M9", 259.660, 38.260],
    ["M9", 5.860, 76.060], ["M9", 5.860, 81.460], ["M9", 5.860, 86.860], ["M9", 5.860, 92.260], ["M9", 11.260, 76.060], ["M9", 11.260, 81.460], ["M9", 11.260, 86.860], ["M9", 11.260, 92.260],
    ["M9", 49.060, 76.060], ["M9", 49.060, 81.460], ["M9", 49.060, 86.860], ["M9", 49.060, 92.260], ["M9", 54.460, 76.060], ["M9", 54.460, 81.460], ["M9", 54.460, 86.860], ["M9", 54.460, 92.260], ["M9", 59.860, 76.060], ["M9", 59.860, 81.460], ["M9", 59.860, 86.860], ["M9", 59.860, 92.260],
    ["M9", 97.660, 76.060], ["M9", 97.660, 81.460], ["M9", 97.660, 86.860], ["M9", 97.660, 92.260], ["M9", 103.060, 76.060], ["M9", 103.060, 81.460], ["M9", 103.060, 86.860], ["M9", 103.060, 92.260], ["M9", 108.460, 76.060], ["M9", 108.460, 81.460], ["M9", 108.460, 86.860], ["M9", 108.460, 92.260], ["M9", 113.860, 76.060], ["M9", 113.860, 81.460], ["M9", 113.860, 86.860], ["M9", 113.860, 92.260],
    ["M9", 146.260, 76.060], ["M9", 146.260, 81.460], ["M9", 146.260, 86.860], ["M9", 151.660, 76.060], ["M9", 151.660, 81.460], ["M9", 151.660, 86.860], ["M9", 157.060, 76.060], ["M9", 157.060, 81.460], ["M9", 157.060, 86.860], ["M9", 162.460, 76.060], ["M9", 162.460, 81.460], ["M9", 162.460, 86.860],
    ["M9", 200.260, 76.060], ["M9", 200.260, 81.460], ["M9", 200.260, 86.860], ["M9", 205.660, 76.060], ["M9", 205.660, 81.460], ["M9", 205.660, 86.860], ["M9", 211.060, 76.060], ["M9", 211.060, 81.460], ["M9", 211.060, 86.860],
    ["M9", 248.860, 76.060], ["M9", 248.860, 81.460], ["M9", 248.860, 86.860], ["M9", 254.260, 76.060], ["M9", 254.260, 81.460], ["M9", 254.260, 86.860], ["M9", 259.660, 76.060], ["M9", 259.660, 81.460], ["M9", 259.660, 86.860],
    ["M9", 5.860, 130.060], ["M9", 5.860, 135.460], ["M9", 5.860, 140.860], ["M9", 11.260, 130.060], ["M9", 11.260, 135.460], ["M9", 11.260, 140.860],
    ["M9", 49.060, 130.060], ["M9", 49.060, 135.460], ["M9", 49.060, 140.860], ["M9", 54.460, 130.060], ["M9", 54.460, 135.460], ["M9", 54.460, 140.860], ["M9", 59.860, 130.060], ["M9", 59.860, 135.460], ["M9", 59.860, 140.860],
    ["M9", 97.660, 130.060], ["M9", 97.660, 135.460], ["M9", 97.660, 140.860], ["M9", 103.060, 130.060], ["M9", 103.060, 135.460], ["M9", 103.060, 140.860], ["M9", 108.460, 130.060], ["M9", 108.460, 135.460], ["M9", 108.460, 140.860], ["M9", 113.860, 130.060], ["M9", 113.860, 135.460], ["M9", 113.860, 140.860],
]
sources.VSS = [
    ["M9", 24.760, 3.160], ["M9", 24.760, 8.560], ["M9", 24.760, 13.960], ["M9", 30.160, 3.160], ["M9", 30.160, 8.560], ["M9", 30.160, 13.960], ["M9", 35.560, 3.160], ["M9", 35.560, 8.560], ["M9", 35.560, 13.960],
    ["M9", 73.360, 3.160], ["M9", 73.360, 8.560], ["M9", 73.360, 13.960], ["M9", 78.760, 3.160], ["M9", 78.760, 8.560], ["M9", 78.760, 13.960], ["M9", 84.160, 3.160], ["M9", 84.160, 8.560], ["M9", 84.160, 13.960],
    ["M9", 121.960, 3.160], ["M9", 121.960, 8.560], ["M9", 121.960, 13.960], ["M9", 127.360, 3.160], ["M9", 127.360, 8.560], ["M9", 127.360, 13.960], ["M9", 132.760, 3.160], ["M9", 132.760, 8.560], ["M9", 132.760, 13.960], ["M9", 138.160, 3.160], ["M9", 138.160, 8.560], ["M9", 138.160, 13.960],
    ["M9", 175.960, 3.160], ["M9", 175.960, 8.560], ["M9", 175.960, 13.960], ["M9", 181.360, 3.160], ["M9", 181.360, 8.560], ["M9", 181.360, 13.960], ["M9", 186.760, 3.160], ["M9", 186.760, 8.560], ["M9", 186.760, 13.960],
    ["M9", 224.560, 3.160], ["M9", 224.560, 8.560], ["M9", 224.560, 13.960], ["M9", 229.960, 3.160], ["M9", 229.960, 8.560], ["M9", 229.960, 13.960], ["M9", 235.360, 3.160], ["M9", 235.360, 8.560], ["M9", 235.360, 13.960],
    ["M9", 24.760, 51.760], ["M9", 24.760, 57.160], ["M9", 24.760, 62.560], ["M9", 24.760, 67.960], ["M9", 30.160, 51.760], ["M9", 30.160, 57.160], ["M9", 30.160, 62.560], ["M9", 30.160, 67.960], ["M9", 35.560, 51.760], ["M9", 35.560, 57.160], ["M9", 35.560, 62.560], ["M9", 35.560, 67.960],
    ["M9", 73.360, 51.760], ["M9", 73.360, 57.160], ["M9", 73.360, 62.560], ["M9", 73.360, 67.960], ["M9", 78.760, 51.760], ["M9", 78.760, 57.160], ["M9", 78.760, 62.560], ["M9", 78.760, 67.960], ["M9", 84.160, 51.760], ["M9", 84.160, 57.160], ["M9", 84.160, 62.560], ["M9", 84.160, 67.960],
    ["M9", 121.960, 51.760], ["M9", 121.960, 57.160], ["M9", 121.960, 62.560], ["M9", 121.960, 67.960], ["M9", 127.360, 51.760], ["M9", 127.360, 57.160], ["M9", 127.360, 62.560], ["M9", 127.360, 67.960], ["M9", 132.760, 51.760], ["M9", 132.760, 57.160], ["M9", 132.760, 62.560], ["M9", 132.760, 67.960], ["M9", 138.160, 51.760], ["M9", 138.160, 57.160], ["M9", 138.160, 62.560], ["M9", 138.160, 67.960],
    ["M9", 175.960, 51.760], ["M9", 175.960, 57.160], ["M9", 175.960, 62.560], ["M9", 175.960, 67.960], ["M9", 181.360, 51.760], ["M9", 181.360, 57.160], ["M9", 181.360, 62.560], ["M9", 181.360, 67.960], ["M9", 186.760, 51.760], ["M9", 186.760, 57.160], ["M9", 186.760, 62.560], ["M9", 186.760, 67.960],
    ["M9", 224.560, 51.760], ["M9", 224.560, 57.160], ["M9", 224.560, 62.560], ["M9", 224.560, 67.960], ["M9", 229.960, 51.760], ["M9", 229.960, 57.160], ["M9", 229.960, 62.560], ["M9", 229.960, 67.960], ["M9", 235.360, 51.760], ["M9", 235.360, 57.160], ["M9", 235.360, 62.560], ["M9", 235.360, 67.960],
    ["M9", 24.760, 100.360], ["M9", 24.760, 105.760], ["M9", 24.760, 111.160], ["M9", 24.760, 116.560], ["M9", 30.160, 100.360], ["M9", 30.160, 105.760], ["M9", 30.160, 111.160], ["M9", 30.160, 116.560], ["M9", 35.560, 100.360], ["M9", 35.560, 105.760], ["M9", 35.560, 111.160], ["M9", 35.560, 116.560],
    ["M9", 73.360, 100.360], ["M9", 73.360, 105.760], ["M9", 73.360, 111.160], ["M9", 73.360, 116.560], ["M9", 78.760, 100.360], ["M9", 78.760, 105.760], ["M9", 78.760, 111.160], ["M9", 78.760, 116.560], ["M9", 84.160, 100.360], ["M9", 84.160, 105.760], ["M9", 84.160, 111.160], ["M9", 84.160, 116.560],
    ["M9", 24.760, 154.360], ["M9", 24.760, 159.760], ["M9", 24.760, 165.160], ["M9", 30.160, 154.360], ["M9", 30.160, 159.760], ["M9", 30.160, 165.160], ["M9", 35.560, 154.360], ["M9", 35.560, 159.760], ["M9", 35.560, 165.160],
    ["M9", 73.360, 154.360], ["M9", 73.360, 159.760], ["M9", 73.360, 165.160], ["M9", 78.760, 154.360], ["M9", 78.760, 159.760], ["M9", 78.760, 165.160], ["M9", 84.160, 154.360], ["M9", 84.160, 159.760], ["M9", 84.160, 165.160],
]
