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

**Status.** Six databases are built from the committed files by `make signoff`: the flow's
layout (`caprera_lro`), the kit-update ECO on it (`caprera_lro_eco`), the release 1.1 metal-only
ECO on that (`caprera_lro_nvme`), which makes FC-NVMe data frames aggregation candidates, the
release 2.0 respin (`caprera_lro_respin`), built anew on the updated kit with every macro clock
gated by its access, the release 3.0 layout (`caprera_lro_fast`), release 2.0's function at a
core period of 640 ps, and the release 4.3 layout (`caprera_lro_rect`), release 3.0's function and
speed grade in a rectangle of 268.92 x 134.73 um with the install close mended and the companion
and held closes added. **Release 1.0 is
commit e248ded** (run 020). **Release 1.1 is commit 758f33d** (run 024). **Release 2.0 is commit
179ae5e** (run 028). **Release 3.0 is commit 52cd41a** (run 034). **Release 4.0 is commit 55e3c9e**
(run 040), and `make rect` builds its layout at that commit; its release run ended SIGNOFF FAIL at
the rectangle on the width and height goals alone, which then named figures that the sign-off does
not measure. **Release 4.1 is commit f933e22**
(run 042): `make signoff SIGNOFF_ARGS=--release` from a clean checkout gave SIGNOFF PASS at all six
levels, every figure equal to its record, in 127 minutes. **Release 4.2 is commit b6851ce**
(run 045): its release run from a clean checkout signed off release 4.2's level with SIGNOFF PASS
and every figure equal to its record, and release 1.0's and 3.0's levels likewise. The run was
stopped before the other three levels began, and they passed with the same command on the same
build afterwards, so all six levels give SIGNOFF PASS with every figure equal to its record.
**Release 4.3 is commit 3a0c549** (run 047): `make signoff SIGNOFF_ARGS=--release` from a clean
checkout gave SIGNOFF PASS at all six levels, every figure equal to its record, in 142 minutes.
Release 4.3's sign-off record (run 046) gives SIGNOFF PASS with setup +16.3 ps and hold +10.1 ps
at 640 ps (goals at least 7 ps), power 136.83 mW (goal at most 140), IR drop 2.11% and 1.43%,
router violations 0, the width and height goals passed, 30 of 30 mutants caught, and 62.6%
utilization, within the floorplan check's 63 +/- 1.

**Releases 1.0 to 4.0 carry a fault of the session table**: an install close waits without bound
while frames hand descriptors over (for example one-beat frames two cycles apart that open and
close sessions), so a frame of the 128th install of a way and set can extend the replaced
session across two host buffers, and the descriptors of a later install of a way and set can
leave ahead of the replaced session's. Release 4.1 mends it (`rect/session.patch`, run 041): a
session with a registered install close is never continued, a frame of a later install breaks
it at its S2, and a close waits only for hand-overs, at most 4 x NUM_SESSIONS + 8 cycles. The
interface specification states the mended rules, and the exchange manager gives an old buffer
away 224 cycles after the install instead of 64.

**Release 4.1 carries a fault of its own**: when an exchange moves to another way of its set (a
second install of its key, or a remove and an install) while a replaced session waits at the new
way, its next frame breaks the replaced session only, so the exchange's session at the old way
can leave after the descriptors of its later frames. Release 4.2 mends it (`rect/session.patch`,
run 044): that frame also closes its key's session at the old way at S2 + 1 (the companion close),
and a frame of at most three beats holds its own close at E behind it as a pending close with its
reason (the held close). The interface specification states the rules; rates, latencies, the
install close bound and the 224 cycles are unchanged. Release 4.1 builds at commit f933e22, and
releases 4.2 and 4.3 keep its pins exactly.

**Release 4.2 carries a fault of its own**: a frame whose S1 falls in the cycle after the E of a
companion frame of its exchange with E = S2 continues that frame's session although its close
is held. The descriptor then covers both frames, loses the first frame's CRC error or
End_Sequence, or passes the size limit. Only release 4.2 has it, since earlier releases have no
held close. Release 4.3 mends it (`rect/session.patch`, run 046): a session with a held close is
never continued from its frame's E on, so that frame breaks it with the held reason and flags.
Release 4.2 builds at commit b6851ce. Release 4.3's layout also stitches the scan chains again by
clock leaf after the clock tree (`rect/scan_reorder.tcl`), which took the hold buffers from 13,019
to 4,917 and utilization from 64.3% to 62.6%.

Open: the first global route keeps 2 tracks of overflow in release 2.0, 6 in release 3.0 and 16 in
release 4.3 (runs 029, 035, 046), each listed, the release 3.0 timing patch holds no RTL hunk (run
031), and CI's equivalence proof of release 3.0's netlist ends without an answer. The open items
below list the rest.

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

### Release 3.0 at a glance

Release 3.0 is release 2.0's function at a core period of 640 ps, laid out anew in the same outline
with release 2.0's pins, macro plan and spare clusters (`make fast`). Each column gives the figure of
the run named in the last one.

| target | goal | release 2.0 (711 ps) | release 3.0 (640 ps) | source |
|---|---|---|---|---|
| sign-off setup and hold, both modes, every corner | at least +7 ps | setup +9.5 ps, hold +14.9 ps | setup +14.4 ps (func, SS), hold +10.5 ps (FF) | runs 027, 032 |
| power on the workload at TT | at most 140 mW | 122.20 mW | 134.78 mW, 64.52 mW of it the macros' fixed power | runs 027, 032 |
| port budgets (rx, xi, pay, desc) | shares of the period | 320, 390, 285, 355 ps | 289, 352, 257, 320 ps | constraints/func.sdc |
| utilization | 63% +/- 1 | 63.8% | 62.9% | `make fast-checks`, run 031 |
| hold buffers | padded to the goal's margin only | 17,232 | 11,593 | run 031 |
| SLVT share, banned cells | at most 35%, none | 10.3%, none | 13.4%, none | `make fast-checks` |
| spare cells | every logic cell within 30 um | largest 24.9 um | largest 25.2 um, 58 clusters, 58 spare flops on chains | `make fast-checks` |
| router violations | 0 | 0 | 0 | run 031 |
| global-route overflow, first route | 0 | 2 tracks, open | 6 tracks, open (`fast_overflow`) | runs 029, 031 |
| outline, pins, pin order, LEF abstract | unchanged | unchanged | unchanged (sign-off `frozen`) | run 032 |
| workload figures | 1000, 500, 1000, 16, at most 22 | 1000, 500, 1000, 16, 12 | 1000, 500, 1000, 16, 12 | run 032 |
| the 711 ps grade on the release 3.0 masks | release 2.0's goals | -- | setup +42.4 ps, hold +11.0 ps | run 033 |
| mutants, coverage | as the level's limits | 29 of 30, 783/783 lines | 28 of 30 (survivors 25, 29), 783/783 lines | run 032 |

![Release 3.0 layout](doc/fast_layout.png)

The release 3.0 layout of run 031, drawn by `make respin-picture RESPIN_PICTURE_DEF=build/fast/final.def
RESPIN_PICTURE=build/fast/final.png`. Its global-route map, `doc/fast_congestion.png`, was drawn by
`make respin-congestion-picture CONGESTION_FLOW=build/fast/flow CONGESTION_PICTURE=build/fast/congestion.png`.

### Releases 4.0 to 4.3 at a glance

Release 4.0 is release 3.0's function and speed grade laid out anew in a plain rectangle 268.92 um
wide, for a die where the block sits between the MAC above it and host write below it (`make rect`).
Its sources, testbench, constraints, port budgets and goals are release 3.0's; its outline, pins,
macro plan, power grid, bumps, abstract and timing views are new. Release 4.1 is release 4.0 with
the install close mended, built by the same `make rect` and flow on release 3.0's sources with
`rect/session.patch` on top; its pins are placed anew within their edge groups. Release 4.2 adds
the companion close to the same patch and keeps release 4.1's pins. Release 4.3 mends the held
close in the same patch, and its layout stitches the scan chains again by clock leaf after the
clock tree. Each column gives the figure
of the run named in the last one.

| target | goal | release 3.0 (L, 640 ps) | release 4.0 (rectangle, 640 ps) | release 4.1 (rectangle, 640 ps) | release 4.2 (rectangle, 640 ps) | release 4.3 (rectangle, 640 ps) | source |
|---|---|---|---|---|---|---|---|
| outline | 268.92 um wide, 493 to 501 rows | L, 268.92 x 179.28 um | 268.92 x 134.73 um, 499 rows, the row count nearest 63% at the first placement; the sign-off then named the goals `width_um` and `height_um`, which it did not measure | 268.92 x 134.73 um; the goals on `die_width_um`, `die_height_um` and `die_area_um2` pass at sign-off | as release 4.1 | as release 4.1 | runs 036, 038, 041, 046 |
| install close | no descriptor across two installs, install order per way and set | waits without bound (fault) | waits without bound (fault) | at most 4 x NUM_SESSIONS + 8 cycles after w + 3; longest in the bench 93 | as release 4.1; a held close within 4 x NUM_SESSIONS + 8 cycles after E + 2; longest in the bench 93 and 83 | as release 4.2; longest in the bench 93 and 83 | runs 041, 046 |
| exchange order across ways | a moved exchange's descriptors in frame order | kept | kept | broken when a replaced session waits at the new way (fault) | kept: the companion close and the held close | kept | runs 044, 046 |
| held close | a held session never continued | -- | -- | -- | continued by a frame whose S1 falls in S2 + 1 of its frame (fault) | never continued from its frame's E on | run 046 |
| sign-off setup and hold, both modes, every corner | at least +7 ps | setup +14.4 ps, hold +10.5 ps | setup +9.2 ps (func, SS, `xi_data` into `u_lookup`), hold +10.0 ps (FF) | setup +8.5 ps (func, SS, `xi_data` into `u_lookup`), hold +10.1 ps | setup +13.2 ps, hold +11.3 ps | setup +16.3 ps, hold +10.1 ps | runs 032, 038, 041, 046 |
| power on the workload at TT | at most 140 mW | 134.78 mW | 134.20 mW | 135.57 mW | 134.96 mW | 136.83 mW | runs 032, 038, 041, 046 |
| static IR drop, VDD and VSS | at most 3% | 1.72%, 1.13% | 2.09%, 1.38% | 2.09%, 1.41% | 2.09%, 1.38% | 2.11%, 1.43% | runs 032, 038, 041, 046 |
| utilization | 63% +/- 1 | 62.9% | 63.2% (13,405 um2 of cells in 21,220 um2) | 62.7% (13,315 um2) | 64.3% (13,649 um2), over the band, open (`rect_utilization`) | 62.6% (13,275 um2) | `make rect-checks`, runs 038, 041, 046 |
| hold buffers, of them only ahead of scan inputs | padded to the goal's margin only | 11,719, 8,887 | 14,614, 11,494 | 12,587, 9,805 | 13,019, 10,224 | 4,917, 992 (chains stitched by clock leaf) | `checks/hold_buffers.py` |
| SLVT share, banned cells | at most 35%, none | 13.4%, none | 14.2%, none | 16.0%, none | 15.2%, none | 15.6%, none | `make rect-checks` |
| spare cells | every logic cell within 30 um | largest 25.2 um, 58 clusters | largest 25.5 um, 59 clusters, 59 spare flops on chains | largest 25.9 um, 59 clusters, 59 spare flops on chains | largest 25.8 um, 59 clusters, 59 spare flops on chains | largest 25.6 um, 59 clusters, 59 spare flops on chains | `make rect-checks` |
| router violations | 0 | 0 | 0 | 0 | 0 | 0 | runs 038, 041, 046 |
| global-route overflow, first route | 0 | 6 tracks, open (`fast_overflow`, traced in run 035) | 7 tracks; four tries gave 5 to 16 | 14 tracks, all on M6, open (`rect_overflow`, traced in run 041) | 298 tracks, open (`rect_overflow`, traced in run 044); trials of the same logic gave 17 to 369 | 16 tracks, open (`rect_overflow`, traced in run 046) | runs 035, 037, 041, 046 |
| pins | by edge as the chip fixes them | release 1.0's | `xi_*`, `clk`, `rst_n`, `rx_*` north (`clk`, `rst_n` at its middle), `desc_*`, `pay_*` south, `reg_*` east, `scan_*` west | the same edges, centres moved by up to 3 um (integration notes, section Release 4.1) | release 4.1's, layer and box for every pin (`rect/pins_release_4.1.tcl`) | release 4.1's | `make rect-checks`, `make handoff-rect` |
| LEF abstract | release 3.0's port list | -- | 1,613 pins in 34 ports, equal to release 3.0's by name, direction and width | as release 4.0; plan check 14 of 14 | equal to release 4.1's (1,613 pins, 1,709 shapes, 15 obstructions); plan check 14 of 14 | equal to release 4.1's; plan check 14 of 14 | `make handoff-rect` |
| supply bumps | each rail on a 50 um grid, half a pitch apart | 16 VDD, 21 VSS | 12 VDD, 15 VSS, generated from the rectangle's straps | as release 4.0 | as release 4.0 | as release 4.0 | `signoff/caprera_lro_rect.toml` |
| correlation of the closing ECO | margins from a table | path record 5.2 ps below the sign-off | ECO 4.8 ps, path record 1.4 ps below the sign-off (setup, func, SS); ECO margins setup 4 ps, hold -0.1 ps | ECO 4.1 ps, sign-off 8.5 ps (setup, func, SS), with run 038's margins; no new table | ECO 8.9 ps, sign-off 13.2 ps (setup, func, SS), with run 038's margins; no new table | ECO 8.5 ps, sign-off 16.3 ps (setup, func, SS), with run 038's margins; no new table | runs 038, 041, 046 |
| workload figures | 1000, 500, 1000, 16, at most 22 | 1000, 500, 1000, 16, 12 | 1000, 500, 1000, 16, 12 | 1000, 500, 1000, 16, 12 | 1000, 500, 1000, 16, 12 | 1000, 500, 1000, 16, 12 | runs 032, 038, 041, 046 |
| mutants, coverage | as the level's limits | 28 of 30, 783/783 lines | 29 of 30 with the install-close bench (survivor 25), 28 of 30 at the release run; 100% lines and branches | 29 of 30 (survivor 26; 28 of 30 in run 041, before the entry-23 case); 787 of 787 lines, 274 of 274 branches | 28 of 30 in run 044 (survivors `other_q[20]`, entry 42's overrun flag, caught by the bench's seventh key-in-two-ways variant since), no survivor at the release run (run 045) and 30 of 30 in CI; 808 of 808 lines, 282 of 282 branches | 30 of 30, control 20 of 20 (run 046); 808 of 808 lines, 282 of 282 branches | runs 032, 038, 040, 041, 043, 046 |
| equivalence of the last netlist | proved | no answer in CI (open) | -- | PASS in 50 s | PASS in 35 s | PASS in 30 s | `make fast-equivalence`, `make rect-equivalence` |
| scan | 16 chains, full scan | 33 of 33 shift items | 16 chains with the 59 spare flops, 33 of 33 shift items | 16 chains with the 59 spare flops, all shifted | 16 chains with the 59 spare flops, 33 of 33 shift items | 16 chains stitched by clock leaf after the tree, with the 59 spare flops, 33 of 33 shift items | `make netlist-sims-rect` |
| release run from a clean checkout | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL on the goals `width_um` and `height_um` alone; 29 checks pass, record 21 of 21 | SIGNOFF PASS, 30 checks, record 21 of 21; the five earlier levels pass too | SIGNOFF PASS, 30 checks, record 21 of 21, mutants with no survivor (run 045) | SIGNOFF PASS, 30 checks, record 21 of 21, mutants with no survivor; the five earlier levels pass too (run 047) | runs 040, 042, 045, 047 |

![Release 4.3 layout](doc/rect_layout.png)

The release 4.3 layout of run 046, drawn by `make respin-picture RESPIN_PICTURE_DEF=build/rect/final.def
RESPIN_PICTURE=build/rect/final.png`:
the lookup group in the north-west corner against the north and west core edges, the reorder pair
in the south-west beside `desc_*`, and the eight payload-delay slices along the south edge in the
east half under `pay_*`. Its first global route's map, `doc/rect_congestion.png`, was drawn by
`make respin-congestion-picture CONGESTION_FLOW=build/rect/flow CONGESTION_PICTURE=build/rect/congestion.png`.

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

- Release 4.3's first global route keeps 16 tracks of overflow on 16 gcell edges (run 046), 14 of
  them on M6, seven in a row at x 115 to 120 um, y 116 um under the entries' set vectors and the
  session table's close record, and the others single edges. Release 4.1 had 14. The stage's later
  routes leave 4, detailed routing is clean, and the row `rect_overflow` stands open. No change
  was tried for them.
- A held close is bounded as an install close: under load its descriptor can leave more than 22
  cycles after the frame's last beat (bench: 83 cycles after E + 2 at the longest), which the
  interface specification states.
- Release 4.3's closing ECO runs with release 4.0's margins (setup 4 ps, hold -0.1 ps, run 038); the
  correlation tables and the path record were not made again on its layout. The ECO read setup
  +8.5 ps where the sign-off reads +16.3 ps.
- Release 4.3 has 78,163 placed instances with the macros (run 046), against the specification's
  estimate of about 85,000, at NUM_SESSIONS = 48, the top of its range. The chains stitched by
  clock leaf took out about 8,100 hold buffers, which release 4.2's 85,286 still held.
- The protocol models follow release 4.3, but `make model` fails: the pipeline model's cover
  "held close waits" is not hit, because a held close that waits past E + 3 needs more frames or
  an install close of a lower entry than its three entries and one following frame reach
  (`protocol/README.rst`). No error trace is found, every other cover is hit, and all 26 fault
  copies end in an error trace.
- CI's equivalence proof of release 3.0's closing ECO netlist (`make fast-equivalence`) ends without
  an answer after 117 to 141 s in three runs (budget 3600 s, 4 threads), with registers that the
  checker pairs with the complement of the reference's. Release 2.0's netlist of the same RTL is
  proved in 44 to 48 s, release 3.0's synthesis netlist in 16 s, and its routed netlist before the
  closing ECO has no answer either (130 s). The row `fast_equivalence` stands open in
  `signoff/pending`, and the sign-off's own equivalence check passes that level. A trial layout of
  release 4.2 (pins placed anew) had no answer either (138 s); release 4.3's final one is proved in
  30 s.
- The locked limits hold a seventh level, `caprera_lro_compact` (release 4.0's function in a
  rectangle 12 to 20 rows lower, with at most 12,900 um2 of cells). Its limits file stands in
  `signoff/`, and no configuration or layout of it exists yet.
- Release 4.3 holds 4,917 hold buffers, 992 of them only ahead of scan inputs, with its chains
  stitched by clock leaf after the tree (release 4.2: 13,019 and 10,224, release 4.1: 12,587 and
  9,805, release 4.0: 14,614 and 11,494; `checks/hold_buffers.py`). The other levels still stitch
  by location only.
- Release 4.0's closing ECO reads the worst setup 4.8 ps and the shift mode's worst hold at FF
  4.6 ps below the sign-off, because it times both modes and both corners in one session; its
  margins (setup 4 ps, hold -0.1 ps) are set from that table (run 038). A hold margin at or above
  0 makes the repair pad endpoints that it judges narrow, which the sign-off reads at +10 ps.
- The power at release 4.0's first placement is a vectorless estimate by kind (`make placed-power`,
  run 039: 176.46 mW against release 3.0's 175.85 mW with the same method), because the sign-off
  power check extracts routed nets and reports none on a placed layout. No estimate with the
  workload's activity was made at placement.
- The early sign-off on a placed design runs on release 1.0 only (`make early`); releases 2.0 to
  4.1 were judged at placement by the flow's timing and the path record.
- Release 4.0's LEF abstract has obstructions on 15 layers where release 3.0's has 20: the L's notch
  carried an obstruction on every layer of the kit, and the rectangle has no notch (integration
  notes, section Views of release 4.0).
- Release 3.0's first global route keeps 6 tracks of overflow, one on each of six gcell edges. Run
  035 traced them to their nets: four on M6 and one on M4 in the band at x 107 to 184 um, y 60 to
  71 um, where the session table's key comparisons run east to the match and continue registers
  under the notch, with M2 and M4 full and M6 losing nearly whole gcell rows to the supply straps;
  and one on M6 at slice 0's west edge, as in release 2.0. The stage's later routes clear them and
  detailed routing is clean. No change was tried, and the row `fast_overflow` stands open in
  `signoff/pending` with that cause.
- Release 3.0's timing patch holds no RTL hunk: the layout met the goals with the router's effort
  and the lower hold padding alone (run 031), so no retimed logic and no equivalence run between
  the release 2.0 and 3.0 RTL exist.
- At 640 ps mutant 29 (`u_session.acting[17]` stuck at 0 in `x_install`) survives the locked bench
  at releases 3.0 and 4.0 as well as mutant 25, because none of its runs closes session entry 17 by an install at that
  period. The install-close bench (`benches/lro_install_close_tb.sv`), an extra bench of
  `signoff/caprera_lro_fast.toml` and `caprera_lro_rect.toml`, closes every entry by a reinstall and catches it at any core
  period. With it the mutants check went from 28 to 29 of 30 (`--only mutants` runs into
  `build/signoff/mutant29` and `mutant29-extra`). The sign-off counts an extra bench only outside
  a release run, as its help and the check's note say, so a `--release` run judges the locked
  bench alone and mutant 29 stays a survivor there: release 4.0's release run (run 040) caught
  28 of 30 at releases 3.0 and 4.0 (survivors 25 and 29), within the bar of 85%.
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

It runs the reference model's tests and the sign-off command's lock, design, bench, coverage and
mutants checks on the release 1.0, 1.1, 2.0, 3.0 and 4.3 designs, and the four-state simulation of
the RTL.
Release 1.0's flow is built at full size to GDS, followed by the early sign-off on the placed
design, the floorplan, SLVT and flow-result checks, the scan shift simulation and the equivalence
of the routed netlist with the RTL. The kit update and its ECO come next, with the ECO's own checks,
the equivalence of its netlist with release 1.0's RTL and the kit update's measurement by layer, and
then the release 1.1 ECO with its checks, equivalence proof and FC-NVMe runs. The release 2.0
respin is built with its closing ECO and GDS, and its own checks, the equivalence proof of the
closing ECO's netlist against the level's sources and its FC-NVMe runs follow, and then the same
for release 3.0 at 640 ps and for release 4.3 in the rectangle, whose directed runs add the install
run. So CI proves the last netlist of every level against the sources named by the level's design
description: the kit-update ECO in 38 to 57 s, release 2.0 in 44 to 49 s and release 4.3 in 30 to
47 s on 4 threads. Release 3.0's proof ends without an answer after 117 to 141 s; it is reported
OPEN while `fast_equivalence` stands in `signoff/pending`, and never counted as passed. After
release 3.0's layout, `make rect-tests-on-4.0` sees the install run of release 4.3's bench fail on
release 4.0's RTL and on release 3.0's routed netlist in each of its seven cases,
`make rect-tests-on-4.1` sees it fail on release 4.1's session table in the three cases of an
exchange that moves between ways, and `make rect-tests-on-4.2` sees it fail on release 4.2's
session table in the case of a frame behind a held close. Each
level's scan shift and four-state netlist simulations follow its layout, and the runs with planted
faults follow release 1.0's. The steps run in lanes side by side (the Makefile's CI section), each
with its log in `build/ci-logs`. A local `.ci/run` on a clean clone of commit 88cbd74 with an
empty HOME, on a new machine whose Debian python3 had no pytest until `.ci/run` installed it, on all
15 cores, passed in 1440 s (24 minutes), with release 3.0's proof OPEN as listed; the tests lane
ran 760 tests in 27 s. The whole sign-off runs outside CI, in `make signoff`.
Other targets:

| target | builds or checks | reads | writes |
|---|---|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | release 1.0's flow at full size, each stage from the last whose inputs changed, with the GDS at `final` | the RTL that `design.json` lists, `constraints/`, `flow/` and the installed kit | `build/flow`, ending in `final.def`, `final.v` and `final.gds` |
| `make flow-picture` | pictures of the placed and the final layout | `build/flow/place.def` and `final.def` | `build/flow/place.png` and `final.png` |
| `make pytest` | the tests in `tests/`, the reference model's among them, run by `PYTEST_PYTHON` (default `python3`), which must have pytest; `.ci/run` sets it to Debian's `/usr/bin/python3`, the interpreter of the `python3-pytest` package it installs | `model/`, `tests/` | nothing kept |
| `make bench` | the testbench's twelve runs on the RTL, built with Verilator | `design.json`, `rtl/`, `tb/`, `macros/`, `sim/cells/` | `build/tb` |
| `make fourstate` | the four-state simulation of the RTL, which fails on any unknown control output after reset | the RTL and the bench | `build/fourstate` |
| `make directed` | the bench's register, protocol and reset runs and the counter-wrap bench, on the RTL and then on a netlist | the sources and `NETLIST` (default `build/flow/final.v`) | `build/directed` |
| `make quick`, `quick-nvme`, `quick-respin` | the sign-off command's lock, design, bench, coverage and mutants checks on releases 1.0, 1.1 and 2.0. The last two first write their patched copy of the sources and the updated kit | `signoff/caprera_lro.toml`, `caprera_lro_nvme.toml` and `caprera_lro_respin.toml` | `build/signoff/quick`, `quick-nvme` and `quick-respin` |
| `make early` | the early sign-off on the placed design | `build/flow/place.def` | `build/signoff/early` |
| `make checks` | the floorplan and SLVT checks on the final layout, and the flow-result check (router violations and negative slack, unless `signoff/pending` lists them) | `build/flow/final.def` and the flow's reports | nothing kept |
| `make scan-check` | shifts a pattern through all 16 chains of the routed netlist | `build/flow/final.v` and its chain record | `build/scan` |
| `make equivalence` | proves the routed netlist equal to the RTL | `build/flow/final.v` and the RTL | `EQUIVALENCE_DIR`, a folder in `build/` |
| `make model`, `make model-faults` | the protocol models, and 25 copies with one setting changed each, which must each end in an error trace. They need Debian's `rumur` and run outside CI | `protocol/` | `build/protocol` |
| `make kit` | derives the updated kit (banned cells, Liberty with dont_use, raised RC tables and extraction rules) | the installed platform | `build/kit` |
| `make eco`, `make eco-checks` | the kit-update ECO on the flow's routed database, with its GDS, and then its own checks (banned cells, macros, SLVT, utilization) | the flow's final database (or `ECO_START`) and `build/kit` | `build/eco` |
| `make kit-measure` | extracts the ECO's start with the old and the new kit and with each layer's tables doubled, and fails unless each routed layer's capacitance rises by its factor and the estimate keeps its ratio to extraction (run 019, about 2 minutes) | the ECO's start and both kits | `build/measure`, with the table in `layers.txt` |
| `make nvme`, `make nvme-checks` | the release 1.1 metal-only ECO on the kit-update layout: the patch applied to a copy of the sources, its synthesis, the pins found, cut and rewired to a spare, the new net routed, timing, GDS and the mask comparison (about a minute). The ECO's own checks follow | `build/eco` and `eco/nvme.patch` | `build/nvme` |
| `make nvme-equivalence` | proves the release 1.1 netlist equal to the patched RTL (30 s) | `build/nvme/final.v` and `build/nvme/src` | a folder in `build/nvme` |
| `make nvme-directed`, `make nvme-tests-on-1.0` | the FC-NVMe directed runs with the patched bench. They must pass on the patched RTL and the release 1.1 netlist, and fail on release 1.0's RTL and the kit-update ECO's netlist | `build/nvme/src`, `build/nvme/final.v` and `build/eco/final.v` | `build/nvme/directed` and `directed_1.0` |
| `make spare-inventory` | the spare gates of the three release 1.x layouts, their state and the distance from logic to the nearest cluster. It writes the tables and then fails on the 30 um reach, which none of these layouts meets | the final DEFs of `build/flow`, `build/eco` and `build/nvme` as they stand | `build/spares/inventory.txt` |
| `make placed-power` | a vectorless power estimate of a placed layout by kind of cell at TT, with ideal clocks, wires estimated from the placement and every net at `PLACED_POWER_ACTIVITY` transitions per period (run 039) | `PLACED_POWER_DEF` and the kit | `PLACED_POWER_TABLE` and its log |
| `make power-report`, `make power-breakdown` | the sign-off power check alone for `POWER_LEVEL` (default `caprera_lro`), and the breakdown of its workload power by kind, unit and macro enable, which fails unless the parts add up to `power_mw` | `signoff/POWER_LEVEL.toml`, and for the breakdown the folder `POWER_REPORT` as it stands (default `build/signoff/power-breakdown`) | `POWER_REPORT` and `build/power/POWER_LEVEL.txt` |
| `make respin-src` | release 1.1's patched copy with `respin/power.patch` on top. `respin/power_clocks.py` then holds every macro clock pin to a gate on its access enable, and the bench files to release 1.1's | `build/nvme/src` and `respin/` | `build/respin/src` |
| `make respin` | the release 2.0 layout. The flow's stages run with `respin/config.mk` and its hooks on the patched copy, with the updated kit alone and release 1.0's pins. The closing ECO then repairs to 9 ps of setup and hold, the sign-off DEF is written without the soft placement blockage, and the GDS is merged | `build/respin/src`, `respin/`, `build/kit`, and `build/flow/final.def` for the pins | `build/respin/flow`, `build/respin/eco`, and `final.def`, `final.v`, `final.spef` and `final.gds` in `build/respin` |
| `make respin-synth` to `respin-final`, `respin-flow-picture` | one stage of the release 2.0 flow, as `make synth` and the others | as `make respin` | `build/respin/flow` |
| `make respin-checks`, `respin-spare-inventory` | the own checks of release 2.0: floorplan (against `respin/config.mk`), SLVT, banned cells, spare inventory (every logic cell within 30 um of a cluster of the nine kinds, every spare flop on a chain) and flow results (no router violation, no negative slack unless listed, and global-route overflow 0, which is reported OPEN while `respin_overflow` lists it). It prints RESPIN CHECKS PASS or FAIL. `respin-spare-inventory` runs the spare inventory alone | `build/respin/final.def`, or `build/respin/flow/final.def` until the closing ECO has run, and the respin flow's reports and chain record | `build/checks-respin/spares.txt` |
| `make respin-directed` | the bench's directed runs and release 1.1's two FC-NVMe runs on the respin's RTL and netlist | `build/respin/src` and the respin's netlist | `build/sims/respin-directed` |
| `make netlist-sims-respin` | the scan shift through every chain with the respin's own chain record, the four-state reset, FC-NVMe and workload runs, and a check that every spare flop of the layout is in the chain record and shifted | the respin's netlist, DEF and chain record, and `build/respin/src` | `build/sims/respin` |
| `make respin-macro-skew`, `make macro-skew-flow` | the clock arrival at every macro clock pin against its registers, at SS and FF, on the respin's routed layout with its extracted parasitics. `macro-skew-flow` does the same on release 1.0's layout, whose macro clocks are not gated | `build/respin/final.def` and `final.spef`, and for release 1.0 `build/flow/final.def` and `route_timing.spef` | `build/checks-respin/skew` and `skew-flow` |
| `make respin-picture` | a picture of the release 2.0 final layout, drawn as release 1.0's | `RESPIN_PICTURE_DEF` (default `build/respin/final.def`) | `RESPIN_PICTURE` (default `build/respin/final.png`) |
| `make respin-congestion-picture` | a map of the global route's usage over capacity per gcell, with the first route's overflow and the stage's last overflow marked. A router session first writes the stage's gcell grid as text. The picture fails unless the first congestion report agrees with the log's total and the grid with the last report. A grid that has lost some of that report's overflow, because the stage routed again, is drawn with a note | the global-route database, log, reports and `grt.def` of `CONGESTION_FLOW` (default `build/respin/flow`) | `CONGESTION_PICTURE` (default `build/respin/congestion.png`) and its grid |
| `make fast-src` | the release 3.0 sources at 640 ps: release 2.0's patched copy with `fast/timing.patch` on top, which also gives the core clock a period of 640 ps in the copy's design description, so that the bench runs at that clock | `build/respin/src` and `fast/timing.patch` | `build/fast/src` |
| `make fast` | the release 3.0 layout at 640 ps. The flow's stages run with release 2.0's configuration and hooks (`fast/config.mk`) on the release 3.0 sources, with the updated kit alone, release 2.0's pins and the core period of 640 ps given to the constraints as `CORE_PERIOD`. Every stage's estimates also raise the router's effort (`PNR_FAST_PARASITICS`, see `tools/`), and hold is padded to 9 ps. The closing ECO then repairs to 9 ps of setup and hold, the sign-off DEF is written and the GDS is merged (run 031, about 7 minutes) | `build/fast/src`, `fast/`, `respin/`, `build/kit`, and `build/respin/final.def` for the pins | `build/fast/flow`, `build/fast/eco`, and `final.def`, `final.v`, `final.spef` and `final.gds` in `build/fast` |
| `make fast-synth` to `fast-final`, `fast-flow-picture` | one stage of the release 3.0 flow at 640 ps | as `make fast` | `build/fast/flow` |
| `make quick-fast` | the sign-off command's lock, design, bench, coverage and mutants checks on the release 3.0 design at 640 ps | `signoff/caprera_lro_fast.toml`, `build/fast/src` and `build/kit` | `build/signoff/quick-fast` |
| `make fast-checks` | the own checks of release 3.0, as `respin-checks` at the fast level (overflow open while `fast_overflow` lists it). It prints FAST CHECKS PASS or FAIL | `build/fast/final.def`, or the fast flow's until the closing ECO has run, and the fast flow's reports and chain record | `build/checks-fast/spares.txt` |
| `make fast-directed`, `netlist-sims-fast`, `fast-macro-skew` | as the respin's targets, on release 3.0's RTL, netlist and layout at 640 ps | `build/fast/src` and the fast level's netlist, DEF, SPEF and chain record | `build/sims/fast-directed`, `build/sims/fast`, `build/checks-fast/skew` |
| `make rect-src` | release 4.3's sources: release 3.0's patched copy with `rect/session.patch` on top, which mends the install close in the session table, adds the companion and held closes, and adds the bench's install close cases and reference model | `build/fast/src`, `rect/session.patch` | `build/rect/src`, `build/rect/design.json` |
| `make rect` | the release 4.3 layout in the rectangle of 268.92 x 134.73 um at 640 ps. The flow's stages run with `rect/config.mk`, which takes release 3.0's configuration and sets the outline, release 4.1's pins (`rect/pins_release_4.1.tcl`, written by `rect/pin_file.py`; without `RECT_PIN_FILE` the pin plan by edge of `rect/pins.tcl` places them), the macro plan (`rect/macros.tcl`: release 3.0's lookup group, the slices on the south edge in the east half, the reorder pair in the south-west), the core reset fixed at the middle of the core (`rect/reset.tcl`), the scan chains stitched again by clock leaf after the clock tree and before hold repair (`rect/post_cts.tcl`, `rect/scan_reorder.tcl`, which also writes the chain record) and a setup margin of 10 ps. The closing ECO then repairs with the margins of run 038, the sign-off DEF is written and the GDS is merged | release 4.3's sources in `build/rect/src`, `rect/`, `fast/`, `respin/` and `build/kit` | `build/rect/flow`, `build/rect/eco`, and `final.def`, `final.v`, `final.spef` and `final.gds` in `build/rect` |
| `make rect-synth` to `rect-final`, `rect-flow-picture` | one stage of the release 4.3 flow; `RECT_BUILD`, `RECT_PATCH_FILE` and any setting on the command line make a trial in a folder of its own inside the repository's build folder (runs 036, 037, 041, 044, 046) | as `make rect` | `build/rect/flow` |
| `make quick-rect`, `rect-checks`, `rect-directed`, `netlist-sims-rect`, `rect-macro-skew` | as release 3.0's targets, on release 4.3's layout, with the install run among the directed runs. The floorplan check reads `rect/config.mk`, whose `PIN_PLAN = rect` gives the rectangle's rules: no notch, `xi_*`, `clk`, `rst_n` and `rx_*` on the north edge (`clk` and `rst_n` within 10% of the width of its middle), `desc_*` and `pay_*` south, `reg_*` east, `scan_*` west. Overflow is OPEN while `rect_overflow` lists it | `build/rect` and `build/rect/src` | `build/signoff/quick-rect`, `build/checks-rect`, `build/sims/rect` and `rect-directed` |
| `make rect-tests-on-4.0` | release 4.3's bench with release 4.0's session table: the install run must fail on release 4.0's RTL and on release 3.0's routed netlist, which has release 4.0's function, in each of its seven cases, and the other directed runs must pass (runs 041, 044) | `build/rect/src`, `build/fast/src/rtl`, `build/fast/final.v` | `build/sims/rect-tests-on-4.0` |
| `make rect-tests-on-4.1` | release 4.3's bench with release 4.1's session table, which `rect/session_4.1.patch` makes from release 4.3's: the install run must fail on the RTL in the cases "second way", "key in two ways" and "moved exchange", and the other directed runs must pass (run 044) | `build/rect/src`, `rect/session_4.1.patch` | `build/sims/rect-tests-on-4.1` |
| `make rect-tests-on-4.2` | release 4.3's bench with release 4.2's session table, which `rect/session_4.2.patch` makes from release 4.3's: the install run must fail on the RTL in the case "behind a held close", and the other directed runs must pass (run 046) | `build/rect/src`, `rect/session_4.2.patch` | `build/sims/rect-tests-on-4.2` |
| `make eco-equivalence`, `respin-equivalence`, `fast-equivalence`, `rect-equivalence` | prove the last netlist of the kit-update ECO, release 2.0, 3.0 and 4.3 (the closing ECO's) equal to the sources named by the level's design description, with the settings of `make equivalence`. A proof without an answer is OPEN while `signoff/pending` lists `LEVEL_equivalence`, and a listed proof that passes fails until its row is removed | `final.v` and the level's design description | `eqcheck` in the level's build folder |
| `make fast-overflow-trace` | global routing of release 3.0 again from its clock tree database in a folder of its own, and a list of every gcell edge over capacity with its layer, capacity, usage and nets (run 035) | `build/fast/flow` | `build/overflow-trace` |
| `checks/correlation.py`, `checks/hold_buffers.py` | the closing ECO's worst slack beside the path record's and the sign-off's, and the worst endpoints' differences, for each mode and corner; and the count of hold buffers, with those that stand only ahead of scan inputs (run 038) | the ECO's `figures.txt`, a path record folder and a sign-off folder; routed DEFs | standard output |
| `make path-record` | endpoint slacks by slack bin, unit and path class, with the worst path of each class, in both modes at SS (setup and hold) and FF (hold), one corner a session. `PATH_RECORD_PERIOD` gives the core period in ps (empty for 711 ps). With `PATH_RECORD_SPEF` empty a placed layout is timed with ideal clocks and wires estimated from the placement (run 036) | `PATH_RECORD_DEF` and `PATH_RECORD_SPEF` | `PATH_RECORD_OUT`, with `summary.txt` (runs 030, 033) |
| `make netlist-sims` | the scan shift through all 16 chains and the four-state runs on the routed netlist of each level as it stands: reset and workload on the flow and the ECO, reset and FC-NVMe on release 1.1, and reset, FC-NVMe and workload on release 2.0 and 3.0. The four-state runs fail on any unknown `xi_ready`, `pay_tvalid`, `pay_tlast`, `pay_tdest`, `desc_valid` or `reg_ack` after reset. `netlist-sims-flow`, `netlist-sims-eco`, `netlist-sims-nvme` and `netlist-sims-respin` run one level, the first three in about 15 s each (run 022) | each level's `final.v`, chain record and sources | `build/sims/flow`, `eco`, `nvme`, `respin` and `fast` |
| `make netlist-sims-faults` | plants a cut chain, a swapped chain, a floating `pay_tlast` and a stuck `pay_tdest` in copies of the flow's netlist, and fails unless each fails its check (about 25 s) | `build/flow/final.v` and its chain record | `build/sims/faults` |
| `make handoff` | the hand-off views of the six databases (base, eco, nvme, respin, fast and rect): GDS, LEF abstract, Liberty and SPEF at the slow and fast corners, netlist and the SDC of each mode. The ECOs are timed and extracted with the updated kit, the respin, fast and rect with the updated kit alone and their own flows' constraints, fast and rect at 640 ps. Each folder is checked (the SDCs of fast and rect also against the 640 ps period and bounds), and make fails unless the abstracts of eco, nvme, respin and fast equal the base's, and unless rect's abstract has release 3.0's port list with every pin group on its planned edge of the rectangle (the plan check). `handoff-base` to `handoff-rect` write one database | the final databases of `build/flow`, `build/eco`, `build/nvme`, `build/respin`, `build/fast` and `build/rect`, so `make final`, `eco`, `nvme`, `respin`, `fast` and `rect` run first | `build/handoff/base`, `eco`, `nvme`, `respin`, `fast` and `rect` |
| `make signoff` | builds the six databases (release 1.0's flow, the kit-update ECO, the release 1.1 FC-NVMe ECO, the release 2.0 respin, the release 3.0 layout at 640 ps and release 4.3 in the rectangle) and runs every level's own checks, the netlist simulations of every level and the FC-NVMe runs. It then signs off the six levels `caprera_lro_fast`, `caprera_lro_rect`, `caprera_lro`, `caprera_lro_eco`, `caprera_lro_nvme` and `caprera_lro_respin`, three side by side at four threads each and the others in the first free place. A failed check does not stop the sign-off, and make fails at the end if any step failed. `SIGNOFF_ARGS=--record` or `--release` is passed on. Release 4.0's release run of the six levels took 99 minutes, the first 29 of them building and checking (run 040). Three sign-offs side by side is what the memory allows: one level peaked at 11 GB at four threads | the committed files and the installed kit | the six build folders, the sign-off reports in `build/signoff/LEVEL` and a log per level in `build/signoff-logs` |

The project needs, besides Debian's packages that `.ci/run` installs (pytest among them, for Debian's
`/usr/bin/python3`): OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3, and the machine's `signoff` command, which is the project's sign-off (only
`SIGNOFF PASS` counts as signed off). Synthesis, the router, the four-state simulator and the
equivalence checker are the team's own tools; `tools/README.rst` names them, their versions and
the steps they run.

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
| `rect/`, `fast/`, `respin/` | the settings and hooks of the release 4.3 (release 4.0's rectangle), 3.0 and 2.0 layouts, the session patch of release 4.3, the patches that turn its session table back into release 4.1's and 4.2's, release 4.1's pins, and the scan chain stitch by clock leaf after the clock tree |
| `benches/` | the project's own benches that the sign-off runs beside the locked one (the install-close bench) |
| `checks/` | the project's own checks of floorplan, scan and SLVT targets, and the netlist simulations of each level |
| `signoff/` | the sign-off configurations of the six levels, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
