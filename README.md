# Caprera-LRO

Caprera-LRO is the FCoE receive aggregation engine of a dual-port 400GbE converged network
adapter, one engine behind each port's MAC. It takes every received frame on a 512-bit stream,
one beat per cycle, passes every beat to host write exactly 16 cycles later, places the payload of
FCP data frames of installed exchanges at host addresses, and folds in-order frames of one
exchange into one placement descriptor. It is one flat ASAP7 block, `caprera_lro`, clocked at
711 ps, with 48 session entries and 18 SRAM macros.

![Routed layout](doc/layout.png)

The routed layout: the L outline of 267.30 x 178.20 um, the tag and state SRAMs in the west arm,
the eight payload-delay macros where the arms meet, the reorder buffer in the south-east.

**Status: signed off.** The whole sign-off run 013, in both modes, gave SIGNOFF PASS (29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable), and the project's own checks
pass in CI. The kit-update ECO has not been started.

## Targets and results

Figures come from the run named in the last column, on the commit given there; `runs/` has the
records.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 711 ps, setup WNS >= 0 | flow: +11.3 ps routed and extracted | run 011 |
| hold at FF | >= 0 | flow: +3.8 ps routed and extracted | run 011 |
| sign-off setup, both modes, SS | >= 0 | +15.4 ps | run 012, 9a581fd |
| sign-off hold, both modes, all corners | >= 0 | +3.6 ps | run 012, 9a581fd |
| port skew at port registers | 5% of the period | 13.6 ps (limit 35.6 ps) | run 010 |
| power on the workload | none | 193.4 mW at TT | run 012 |
| register port clock | 200 MHz, asynchronous | constrained, crossings bounded to 711 ps | constraints/func.sdc |
| placed instances (no fill, tap, decap) | about 85,000 | 79,796 at NUM_SESSIONS = 48 (top of 8 to 48) | run 011 |
| SLVT share | at most 35% | 10.4% | checks/slvt_check.py on run 011 |
| utilization | 63% of the area left by macros, halos and notch | 64.4% | checks/floorplan_check.py on run 011 |
| signal layers | M1 to M7 | M1 to M7 (M8, M9 supply only) | checks/floorplan_check.py |
| router violations | 0 | 0 | run 011 |
| static IR drop per rail | at most 3% | 1.89% VDD, 2.12% VSS, bumps as 20 um pads | runs 011, 012 |
| payload latency | exactly 16 cycles | 16 | bench `+test=workload` |
| descriptor latency | at most 22 cycles | 12 | bench `+test=workload`, run 010 |
| payload beats per 1000 cycles | at least 1000 | 1000 | bench `+test=workload` |
| frame starts per 1000 cycles | at least 500 | 500 | bench `+test=workload` |
| descriptors per 1000 cycles | at least 1000 | 1000 | bench `+test=workload` |
| scan | 16 chains, full scan | 16 chains, 18,012 of 18,016 flops (4 asynchronous reset-synchronizer flops left off) | checks/floorplan_check.py |

## RTL freeze

The RTL is frozen at commit 2469cce with `NUM_SESSIONS` = 48, at the outline that 63%
utilization gives: W = 267.30 um, H = 178.20 um, the notch corner at (133.65, 89.10) um, and a
bounding box of 47,633 um2 (the sign-off figure `die_area_um2`). A later RTL change needs a reason
from a report, a review finding or a failing test. The plan derives the outline.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and
mutants checks, the four-state simulation, the flow at full size through detailed routing, the
early sign-off on the placed design, the floorplan, SLVT and flow-result checks, the scan shift
simulation, and the equivalence of the routed netlist with the RTL. It takes about 25 minutes.
Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage from the last whose inputs changed |
| `make flow-picture` | pictures of the placed and the final layout |
| `make scan-check` | shifts a pattern through all 16 chains of the routed netlist |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at the slow and fast corners, netlist and the SDC of each mode, in build/handoff |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make signoff` | the whole sign-off run on the final layout |

The project needs, besides Debian's packages that `.ci/run` installs: OpenROAD-flow-scripts and the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the machine's
`signoff` command, which is the project's sign-off (only `SIGNOFF PASS` counts as signed off).
Synthesis, the router, the four-state simulator and the equivalence checker are the team's own
tools; `tools/README.rst` names them, their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers for memories, clock gates and synchronizers |
| `macros/`, `sim/cells/` | the project's simulation models of the four SRAM macros and of two kit cells |
| `tb/` | the self-checking testbench and its reference model |
| `model/`, `tests/` | the Python reference model of the specification, its cases and tests |
| `protocol/` | the Murphi models of the install messages and the session pipeline |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | floorplan, macro, pin, power grid, scan, clock tree and repair scripts, and the flow settings |
| `tools/` | everything that names the team's EDA tools |
| `checks/` | the project's own checks of floorplan, scan and SLVT targets |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
