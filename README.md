# Caprera-LRO

Caprera-LRO is the FCoE receive aggregation engine of a dual-port 400GbE converged network
adapter, one engine behind each port's MAC. It takes every received frame on a 512-bit stream,
one beat per cycle, passes every beat to host write exactly 16 cycles later, places the payload of
FCP data frames (and, from release 1.1, FC-NVMe data frames) of installed exchanges at host
addresses, and folds in-order frames of one exchange into one placement descriptor. It is one flat ASAP7 block, `caprera_lro`, clocked at
711 ps, with 48 session entries and 18 SRAM macros.

![Final layout](doc/layout.png)

The final layout of run 016 (commit dc22b0f), drawn by `make flow-picture` from the routed
database: the L outline of 268.92 x 179.28 um with M6 and M7 wiring shown, the tag and state SRAMs
in the west arm, the eight payload-delay macros where the arms meet, the reorder buffer in the
south-east, and the pin edges named.

**Status.** Four databases are built from the committed files by `make signoff`: the flow's
layout (`caprera_lro`), the kit-update ECO on it (`caprera_lro_eco`), the release 1.1 metal-only
ECO on that (`caprera_lro_nvme`), which makes FC-NVMe data frames aggregation candidates, and the
release 2.0 respin (`caprera_lro_respin`), built anew on the updated kit with every macro clock
gated by its access. **Release 1.0 is commit e248ded** (run 020). **Release 1.1 is commit 758f33d**
(run 024). **Release 2.0 is commit 179ae5e** (run 028): `make signoff SIGNOFF_ARGS=--release`
from a clean checkout gave SIGNOFF PASS at all four levels in 101 minutes, with power 122.20 mW
(goal at most 140), setup +9.5 ps and hold +14.9 ps (goals at least 7 ps) at the respin level, the
own checks, netlist simulations and FC-NVMe runs passing, and every figure equal to its record (the
respin's record is run 027). One goal of release 2.0 is open: its first global route keeps 2
tracks of overflow (runs 026 and 029). A local `.ci/run` on a clean clone of commit b4f1aae with an
empty HOME passed in 33 minutes, beside global-route tries at four threads.

![Release 2.0 layout](doc/respin_layout.png)

The release 2.0 layout of run 026, drawn by `make respin-picture`: the payload-delay slices stand on
the south core edge at release 1.0's x, slice 0 facing west. Its global-route map
(`make respin-congestion-picture`) is `doc/respin_congestion.png`.

### Release 2.0 at a glance

| target | goal | release 2.0 | source |
|---|---|---|---|
| sign-off setup and hold, both modes, every corner | at least +7 ps | setup +9.5 ps (func, SS), hold +14.9 ps (FF) | runs 027, 028 |
| power on the workload at TT | at most 140 mW | 122.20 mW (193.14 mW in release 1.0; macro clock pins 34.43 mW from 105.94) | runs 025, 027, 028 |
| global-route overflow, first route | 0 | 2 tracks at slice 2's write-data pin edge, open (`respin_overflow`); six more tries gave 1 to 40 | runs 026, 029 |
| router violations | 0 | 0 | run 026 |
| utilization | 63% +/- 1 | 63.8% | `make respin-checks` |
| SLVT share, banned cells | at most 35%, none | 10.3%, none | `make respin-checks` |
| spare cells | every logic cell within 30 um | 58 clusters of nine kinds with a scan flop each, largest distance 24.9 um | `make respin-spare-inventory` |
| outline, pins, pin order, LEF abstract | unchanged | unchanged (sign-off `frozen`, `make handoff`) | runs 027, 028 |
| workload figures | 1000, 500, 1000, 16, at most 22 | 1000, 500, 1000, 16, 12 | run 027 |
| scan | 16 chains, full scan | 16 chains with the 58 spare flops, 33 of 33 shift items | `make netlist-sims-respin` |

## Targets and results

Figures come from the run named in the last column; `runs/` has the records and `runs/runs.csv`
the table. Runs 016 to 018 are on commit dc22b0f.

| target | specification | flow layout | ECO layout (updated kit) | release 1.1 layout (metal-only ECO) | source |
|---|---|---|---|---|---|
| core clock at SS, 711 ps, setup WNS | >= 0 | +7.4 ps in the flow's final report | +4.2 ps in the ECO's timing | +4.2 ps in the stage's timing | runs 016, 018, 023 |
| hold at FF | >= 0 | +11.2 ps in the flow's final report | +3.3 ps in the ECO's timing | +3.3 ps in the stage's timing | runs 016, 018, 023 |
| sign-off setup and hold, both modes, every corner | >= 0 | setup +12.9 ps (func, SS), hold +11.1 ps | setup +10.1 ps, hold +4.2 ps | setup +10.1 ps, hold +4.2 ps | runs 017, 020, 024 |
| die area (the L's bounding box) | 48,212 um2 | 48,212 um2 | 48,212 um2 (outline frozen) | 48,212 um2 (outline frozen) | checks/floorplan_check.py, run 016 |
| utilization of the rows left by macros, halos and notch | 63% | 63.1% | 63.1% | 63.1% | runs 016, 018, `make nvme-checks` |
| placed instances (no fill, tap, decap), macros in | about 85,000 | 81,345 at NUM_SESSIONS = 48, the top of 8 to 48 | 81,367 | 81,367, no cell added, removed, resized or moved | runs 016, 018, 023 |
| SLVT share | at most 35% | 7.4% | 7.1% | 7.1% | checks/slvt_check.py, checks/eco_check.py |
| wire capacitance of the kit update, by layer | +12% M1 to M5, +8% M6 and M7 | -- | extracted share of M2 to M5 x1.1200, M6 and M7 x1.0800 (M1 has no routed wire); estimate against extraction 0.9949 before, 0.9933 after | same kit | run 019 |
| banned cells of the kit update | none in the ECO layout | 1,012 (the flow uses the installed kit) | 0 | 0 | checks/eco_check.py, runs 018, 023 |
| macros, pins, outline | unchanged by the ECOs | -- | unchanged; LEF abstracts equal | unchanged; LEF abstract equal | checks/eco_check.py, `make handoff` |
| FC-NVMe data frames (TYPE 0x28) as candidates | release 1.1, metal-only | -- | -- | two AND3 inputs tied high from one spare INVx1; masks M1 to M4 and V1 to V3 changed, M5 to M9 and V4 to V8 held | run 023, sign-off `frozen` |
| signal layers | M1 to M7 | M1 to M7 (M8, M9 supply only) | as the flow | as the flow | checks/floorplan_check.py |
| router violations | 0 | 0 | 0 | 0 | runs 016, 018, 023 |
| global-route overflow | none named; 0 wanted | 36 tracks on 36 edges, horizontal M6 over and beside the payload-delay macros | incremental route on 2,351 nets | incremental route on 1 net | runs 016, 021, 023 |
| static IR drop per rail | at most 3% | 1.98% VDD, 2.12% VSS, bumps as 20 um pads | 2.04% VDD, 2.12% VSS | 2.04% VDD, 2.12% VSS | runs 017, 020, 024 |
| power on the workload | none | 193.1 mW at TT | 193.5 mW at TT | 193.5 mW at TT | runs 017, 020, 024 |
| register port clock | 200 MHz, asynchronous | constrained, crossings bounded to 711 ps | as the flow | as the flow | constraints/func.sdc |
| payload latency | exactly 16 cycles | 16 | same netlist function | 16 | bench `+test=workload` |
| descriptor latency | at most 22 cycles | 12 | -- | 12 | bench `+test=workload` |
| payload beats, frame starts, descriptors per 1000 cycles | 1000, 500, 1000 | 1000, 500, 1000 | -- | 1000, 500, 1000 | bench `+test=workload` |
| scan | 16 chains, full scan | 16 chains, 18,012 of 18,016 flops (4 asynchronous reset-synchronizer flops left off) | as the flow | as the flow, 33 of 33 shift items | checks/floorplan_check.py, `make netlist-sims` |

### Open items

- Release 2.0's first global route keeps 2 tracks of overflow on two M6 gcell edges at slice 2's
  write-data pin edge (capacity 6, usage 7); the stage's later routes clear them and detailed
  routing is clean. Sixteen macro plans and settings were tried (run 026) and six more changes at
  global route (run 029: 1, 9, 3, 2, 16 and 40 tracks). The tracks come from the write data of the
  east-facing slices, which cross their own slice on M6 from the receive input register at the west
  edge; the row stands open in `signoff/pending`.

- The locked limits give the planned size `cells` as 120,000, a figure of the synthesized and
  placed design at NUM_SESSIONS = 48; the specification's estimate of about 85,000 placed
  instances is not reached (81,345) because NUM_SESSIONS is at the top of its range.
- Release 1.0's global-route overflow is 36 tracks, not 0: horizontal M6 edges over and beside the payload-delay
  macros, whose layouts leave M6 as the only horizontal layer across them (run 021); every edge
  has free tracks beyond the 25% reserve, and detailed routing is clean.
- Hold at the fast corner in the ECO layouts is thin (+3.3 ps in the ECOs' own timing, +4.2 ps
  at sign-off); the release 1.1 ECO changes no timing path.
- The equivalence checker gave no answer on the frozen netlist against the release 1.1 RTL (787 s),
  so the release 1.1 ECO finds its pins from the netlist by reading bit 5 of TYPE as zero in the
  candidate register's cone; the routed result is then proved equal to the patched RTL (run 023).
- The release 1.1 bench keeps twelve runs, the most the sign-off bench takes: its second random
  seed drives mixed FCP and FC-NVMe traffic inside `+test=nvme`, so plain FCP random traffic runs
  with one seed there, against two at release 1.0.
- Releases 1.0 and 1.1 have scarce spare gates: 19 clusters, none in the upper west arm (integration
  notes, section Spare gates); release 2.0 designs them in.
- Three mutants survive (25, 30, 90); `tb/README.rst` names the lines and the reasons.
- The counters' wrap at 2^32 runs only in the project's own bench (`tb/lro_wrap_tb.sv`), not in
  the sign-off command's bench.
- The sign-off command samples the design-rule deck on some windows of the die, and the SRAM
  macros are black boxes to it (their LEF pins only).

## RTL freeze

The RTL is frozen at commit 2469cce with `NUM_SESSIONS` = 48. A later RTL change needs a reason
from a report, a review finding or a failing test. The plan derives the outline, now
W = 268.92 um, H = 179.28 um with the notch corner at (134.46, 89.64) um, which the locked limits
fix as the goal on `die_area_um2`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and
mutants checks on the release 1.0 and the release 1.1 design, the four-state simulation, the flow
at full size through detailed routing, the early sign-off on the placed design, the floorplan,
SLVT and flow-result checks, the scan shift simulation, the equivalence of the routed netlist with
the RTL, the kit update with the ECO stage, its own checks and the kit update's measurement by
layer, the release 1.1 ECO with its checks, equivalence proof and FC-NVMe runs, and the scan shift
and four-state simulations of every level's netlist with their planted faults. `.ci/run` on a
clean clone of commit dddf437 with an empty HOME passed here in 22 minutes, with a sign-off run
sharing the machine. The whole sign-off is not part of CI; `make signoff` runs it.
Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage from the last whose inputs changed |
| `make flow-picture` | pictures of the placed and the final layout |
| `make scan-check` | shifts a pattern through all 16 chains of the routed netlist |
| `make netlist-sims` | runs the scan shift through all 16 chains and the four-state reset and workload runs (FC-NVMe traffic for release 1.1) on the routed netlist of each level (flow, ECO and release 1.1). The four-state runs fail on any unknown `xi_ready`, `pay_tvalid`, `pay_tlast`, `pay_tdest`, `desc_valid` or `reg_ack` after reset. `netlist-sims-flow`, `netlist-sims-eco` and `netlist-sims-nvme` run one level, in about 15 s each (run 022) |
| `make netlist-sims-faults` | plants a cut chain, a swapped chain, a floating `pay_tlast` and a stuck `pay_tdest` in copies of the flow's netlist, and fails unless each fails its check (about 25 s) |
| `make handoff` | for the three databases: GDS, LEF abstract, Liberty and SPEF at the slow and fast corners (the ECOs' with the updated kit), netlist and the SDC of each mode, in build/handoff/base, eco and nvme; fails unless the ECOs' abstracts equal the base's |
| `make nvme`, `make nvme-checks` | the release 1.1 metal-only ECO on the kit-update layout, into build/nvme: the patch applied to a copy of the sources, its synthesis, the pins found, cut and rewired to a spare, the new net routed, timing, GDS and the mask comparison (about a minute); then the ECO's own checks on it |
| `make nvme-equivalence` | proves the release 1.1 netlist equal to the patched RTL (30 s) |
| `make nvme-directed`, `make nvme-tests-on-1.0` | the FC-NVMe directed runs with the patched bench: they must pass on the patched RTL and the release 1.1 netlist, and fail on release 1.0's RTL and netlist |
| `make quick-nvme` | the sign-off command's lock, design, bench, coverage and mutants checks on the release 1.1 design |
| `make spare-inventory` | the spare gates of each layout, their state and the distance from logic to the nearest cluster |
| `make kit` | derives the updated kit (banned cells, Liberty with dont_use, raised RC tables and extraction rules) into build/kit |
| `make eco`, `make eco-checks` | the kit-update ECO on the flow's routed database, into build/eco, and its own checks (banned cells, macros, SLVT, utilization) |
| `make kit-measure` | extracts the ECO's start with the old and the new kit and with each layer's tables doubled, and fails unless each routed layer's capacitance rises by its factor and the estimate keeps its ratio to extraction (run 019; about 2 minutes) |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make signoff` | builds the three databases, runs the own checks, the netlist simulations of every level and the FC-NVMe runs, then the whole sign-off of `signoff/caprera_lro.toml`, `signoff/caprera_lro_eco.toml` and `signoff/caprera_lro_nvme.toml`; fails if any of them fails. `SIGNOFF_ARGS=--record` or `--release` is passed on. About 5 minutes of building and 20 to 40 minutes a level on 8 cores |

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
| `eco/` | the kit update and its ECO, the release 1.1 patch (`nvme.patch`, applied to a copy of the sources) and its metal-only ECO |
| `tools/` | everything that names the team's EDA tools |
| `checks/` | the project's own checks of floorplan, scan and SLVT targets, and the netlist simulations of each level |
| `signoff/` | the sign-off configurations of the three levels, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
