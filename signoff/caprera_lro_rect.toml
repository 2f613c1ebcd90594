name = "caprera_lro_rect"
include = "signoff/caprera_lro_rect.limits.toml"
design = "$build/design.json"

[vars]
build = "build/rect"

# Release 4.2 is release 3.0's function and speed grade in a rectangular outline, with the install close
# mended and the companion close added. Its design description names the patched copy of the RTL and testbench under build/rect,
# release 3.0's copy with the session patch on top. It has its own synthesis and layout, on the updated
# kit alone.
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
files = ["build/rect/src/tb/lro_tb_pkg.sv", "benches/lro_install_close_tb.sv"]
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
reason = "scan flops are swapped in after the floorplan, stitched into 16 chains after global placement and stitched again by clock leaf after the clock tree, so the functional mode is compared with both test inputs low"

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
# Generated by signoff/bump_sources.py from the straps of build/rect/final.def. One bump of each rail every 50 um,
# the rails half a pitch apart. A line holds one bump, a 20 um pad fed at the crossings of its rail's
# M9 and M8 straps under it. Run it again after the outline or the grid changes.
[power]
sources.VDD = [
    ["M9", 5.860, 32.860], ["M9", 5.860, 38.260], ["M9", 5.860, 43.660], ["M9", 5.860, 49.060], ["M9", 11.260, 32.860], ["M9", 11.260, 38.260], ["M9", 11.260, 43.660], ["M9", 11.260, 49.060], ["M9", 16.660, 32.860], ["M9", 16.660, 38.260], ["M9", 16.660, 43.660], ["M9", 16.660, 49.060],
    ["M9", 54.460, 32.860], ["M9", 54.460, 38.260], ["M9", 54.460, 43.660], ["M9", 54.460, 49.060], ["M9", 59.860, 32.860], ["M9", 59.860, 38.260], ["M9", 59.860, 43.660], ["M9", 59.860, 49.060], ["M9", 65.260, 32.860], ["M9", 65.260, 38.260], ["M9", 65.260, 43.660], ["M9", 65.260, 49.060],
    ["M9", 103.060, 32.860], ["M9", 103.060, 38.260], ["M9", 103.060, 43.660], ["M9", 103.060, 49.060], ["M9", 108.460, 32.860], ["M9", 108.460, 38.260], ["M9", 108.460, 43.660], ["M9", 108.460, 49.060], ["M9", 113.860, 32.860], ["M9", 113.860, 38.260], ["M9", 113.860, 43.660], ["M9", 113.860, 49.060],
    ["M9", 151.660, 32.860], ["M9", 151.660, 38.260], ["M9", 151.660, 43.660], ["M9", 151.660, 49.060], ["M9", 157.060, 32.860], ["M9", 157.060, 38.260], ["M9", 157.060, 43.660], ["M9", 157.060, 49.060], ["M9", 162.460, 32.860], ["M9", 162.460, 38.260], ["M9", 162.460, 43.660], ["M9", 162.460, 49.060], ["M9", 167.860, 32.860], ["M9", 167.860, 38.260], ["M9", 167.860, 43.660], ["M9", 167.860, 49.060],
    ["M9", 200.260, 32.860], ["M9", 200.260, 38.260], ["M9", 200.260, 43.660], ["M9", 200.260, 49.060], ["M9", 205.660, 32.860], ["M9", 205.660, 38.260], ["M9", 205.660, 43.660], ["M9", 205.660, 49.060], ["M9", 211.060, 32.860], ["M9", 211.060, 38.260], ["M9", 211.060, 43.660], ["M9", 211.060, 49.060], ["M9", 216.460, 32.860], ["M9", 216.460, 38.260], ["M9", 216.460, 43.660], ["M9", 216.460, 49.060],
    ["M9", 254.260, 32.860], ["M9", 254.260, 38.260], ["M9", 254.260, 43.660], ["M9", 254.260, 49.060], ["M9", 259.660, 32.860], ["M9", 259.660, 38.260], ["M9", 259.660, 43.660], ["M9", 259.660, 49.060], ["M9", 265.060, 32.860], ["M9", 265.060, 38.260], ["M9", 265.060, 43.660], ["M9", 265.060, 49.060],
    ["M9", 5.860, 86.860], ["M9", 5.860, 92.260], ["M9", 5.860, 97.660], ["M9", 11.260, 86.860], ["M9", 11.260, 92.260], ["M9", 11.260, 97.660], ["M9", 16.660, 86.860], ["M9", 16.660, 92.260], ["M9", 16.660, 97.660],
    ["M9", 54.460, 86.860], ["M9", 54.460, 92.260], ["M9", 54.460, 97.660], ["M9", 59.860, 86.860], ["M9", 59.860, 92.260], ["M9", 59.860, 97.660], ["M9", 65.260, 86.860], ["M9", 65.260, 92.260], ["M9", 65.260, 97.660],
    ["M9", 103.060, 86.860], ["M9", 103.060, 92.260], ["M9", 103.060, 97.660], ["M9", 108.460, 86.860], ["M9", 108.460, 92.260], ["M9", 108.460, 97.660], ["M9", 113.860, 86.860], ["M9", 113.860, 92.260], ["M9", 113.860, 97.660],
    ["M9", 151.660, 86.860], ["M9", 151.660, 92.260], ["M9", 151.660, 97.660], ["M9", 157.060, 86.860], ["M9", 157.060, 92.260], ["M9", 157.060, 97.660], ["M9", 162.460, 86.860], ["M9", 162.460, 92.260], ["M9", 162.460, 97.660], ["M9", 167.860, 86.860], ["M9", 167.860, 92.260], ["M9", 167.860, 97.660],
    ["M9", 200.260, 86.860], ["M9", 200.260, 92.260], ["M9", 200.260, 97.660], ["M9", 205.660, 86.860], ["M9", 205.660, 92.260], ["M9", 205.660, 97.660], ["M9", 211.060, 86.860], ["M9", 211.060, 92.260], ["M9", 211.060, 97.660], ["M9", 216.460, 86.860], ["M9", 216.460, 92.260], ["M9", 216.460, 97.660],
    ["M9", 254.260, 86.860], ["M9", 254.260, 92.260], ["M9", 254.260, 97.660], ["M9", 259.660, 86.860], ["M9", 259.660, 92.260], ["M9", 259.660, 97.660], ["M9", 265.060, 86.860], ["M9", 265.060, 92.260], ["M9", 265.060, 97.660],
]
sources.VSS = [
    ["M9", 30.160, 8.560], ["M9", 30.160, 13.960], ["M9", 30.160, 19.360], ["M9", 30.160, 24.760], ["M9", 35.560, 8.560], ["M9", 35.560, 13.960], ["M9", 35.560, 19.360], ["M9", 35.560, 24.760], ["M9", 40.960, 8.560], ["M9", 40.960, 13.960], ["M9", 40.960, 19.360], ["M9", 40.960, 24.760],
    ["M9", 78.760, 8.560], ["M9", 78.760, 13.960], ["M9", 78.760, 19.360], ["M9", 78.760, 24.760], ["M9", 84.160, 8.560], ["M9", 84.160, 13.960], ["M9", 84.160, 19.360], ["M9", 84.160, 24.760], ["M9", 89.560, 8.560], ["M9", 89.560, 13.960], ["M9", 89.560, 19.360], ["M9", 89.560, 24.760],
    ["M9", 127.360, 8.560], ["M9", 127.360, 13.960], ["M9", 127.360, 19.360], ["M9", 127.360, 24.760], ["M9", 132.760, 8.560], ["M9", 132.760, 13.960], ["M9", 132.760, 19.360], ["M9", 132.760, 24.760], ["M9", 138.160, 8.560], ["M9", 138.160, 13.960], ["M9", 138.160, 19.360], ["M9", 138.160, 24.760],
    ["M9", 175.960, 8.560], ["M9", 175.960, 13.960], ["M9", 175.960, 19.360], ["M9", 175.960, 24.760], ["M9", 181.360, 8.560], ["M9", 181.360, 13.960], ["M9", 181.360, 19.360], ["M9", 181.360, 24.760], ["M9", 186.760, 8.560], ["M9", 186.760, 13.960], ["M9", 186.760, 19.360], ["M9", 186.760, 24.760], ["M9", 192.160, 8.560], ["M9", 192.160, 13.960], ["M9", 192.160, 19.360], ["M9", 192.160, 24.760],
    ["M9", 229.960, 8.560], ["M9", 229.960, 13.960], ["M9", 229.960, 19.360], ["M9", 229.960, 24.760], ["M9", 235.360, 8.560], ["M9", 235.360, 13.960], ["M9", 235.360, 19.360], ["M9", 235.360, 24.760], ["M9", 240.760, 8.560], ["M9", 240.760, 13.960], ["M9", 240.760, 19.360], ["M9", 240.760, 24.760],
    ["M9", 30.160, 62.560], ["M9", 30.160, 67.960], ["M9", 30.160, 73.360], ["M9", 35.560, 62.560], ["M9", 35.560, 67.960], ["M9", 35.560, 73.360], ["M9", 40.960, 62.560], ["M9", 40.960, 67.960], ["M9", 40.960, 73.360],
    ["M9", 78.760, 62.560], ["M9", 78.760, 67.960], ["M9", 78.760, 73.360], ["M9", 84.160, 62.560], ["M9", 84.160, 67.960], ["M9", 84.160, 73.360], ["M9", 89.560, 62.560], ["M9", 89.560, 67.960], ["M9", 89.560, 73.360],
    ["M9", 127.360, 62.560], ["M9", 127.360, 67.960], ["M9", 127.360, 73.360], ["M9", 132.760, 62.560], ["M9", 132.760, 67.960], ["M9", 132.760, 73.360], ["M9", 138.160, 62.560], ["M9", 138.160, 67.960], ["M9", 138.160, 73.360],
    ["M9", 175.960, 62.560], ["M9", 175.960, 67.960], ["M9", 175.960, 73.360], ["M9", 181.360, 62.560], ["M9", 181.360, 67.960], ["M9", 181.360, 73.360], ["M9", 186.760, 62.560], ["M9", 186.760, 67.960], ["M9", 186.760, 73.360], ["M9", 192.160, 62.560], ["M9", 192.160, 67.960], ["M9", 192.160, 73.360],
    ["M9", 229.960, 62.560], ["M9", 229.960, 67.960], ["M9", 229.960, 73.360], ["M9", 235.360, 62.560], ["M9", 235.360, 67.960], ["M9", 235.360, 73.360], ["M9", 240.760, 62.560], ["M9", 240.760, 67.960], ["M9", 240.760, 73.360],
    ["M9", 30.160, 111.160], ["M9", 30.160, 116.560], ["M9", 30.160, 121.960], ["M9", 35.560, 111.160], ["M9", 35.560, 116.560], ["M9", 35.560, 121.960], ["M9", 40.960, 111.160], ["M9", 40.960, 116.560], ["M9", 40.960, 121.960],
    ["M9", 78.760, 111.160], ["M9", 78.760, 116.560], ["M9", 78.760, 121.960], ["M9", 84.160, 111.160], ["M9", 84.160, 116.560], ["M9", 84.160, 121.960], ["M9", 89.560, 111.160], ["M9", 89.560, 116.560], ["M9", 89.560, 121.960],
    ["M9", 127.360, 111.160], ["M9", 127.360, 116.560], ["M9", 127.360, 121.960], ["M9", 132.760, 111.160], ["M9", 132.760, 116.560], ["M9", 132.760, 121.960], ["M9", 138.160, 111.160], ["M9", 138.160, 116.560], ["M9", 138.160, 121.960],
    ["M9", 175.960, 111.160], ["M9", 175.960, 116.560], ["M9", 175.960, 121.960], ["M9", 181.360, 111.160], ["M9", 181.360, 116.560], ["M9", 181.360, 121.960], ["M9", 186.760, 111.160], ["M9", 186.760, 116.560], ["M9", 186.760, 121.960], ["M9", 192.160, 111.160], ["M9", 192.160, 116.560], ["M9", 192.160, 121.960],
    ["M9", 229.960, 111.160], ["M9", 229.960, 116.560], ["M9", 229.960, 121.960], ["M9", 235.360, 111.160], ["M9", 235.360, 116.560], ["M9", 235.360, 121.960], ["M9", 240.760, 111.160], ["M9", 240.760, 116.560], ["M9", 240.760, 121.960],
]
