016 Closure at the locked outline
=================================

The flow was rebuilt from the committed files at the outline that the locked limits fix, and the
figures below come from those flow runs (four router threads; the flow repeats exactly at that
count). Commits: 85924f6 (outline, estimates from the extraction rules, repair after detailed
routing, timing of both modes on the routed layout), 36651c5 (placement density 0.64), and
dc22b0f, on which `make final` gave the same figures again on a new machine. The whole sign-off of
that commit is run 017.

Outline and utilization
-----------------------

=============================  =====================  =====================
                               runs 011 to 013        this run
=============================  =====================  =====================
W x H                          267.30 x 178.20 um     268.92 x 179.28 um
notch corner                   (133.65, 89.10) um     (134.46, 89.64) um
bounding box (die_area_um2)    47,633 um2             48,212 um2
rows free of macros and halos  20,200 um2             20,863 um2
cells in them                  13,303 um2             13,166 um2
utilization                    64.4%                  63.1%
=============================  =====================  =====================

The floorplan check now allows 1 point either way around the specification's 63% (it allowed 2).
Macros, pins, the supply grid, the spare-gate grid and the bump points follow the outline by
query; `signoff/bump_sources.py` was run again and wrote both configurations.

Global-route overflow
---------------------

Run 011 ended global routing with 84 tracks of overflow. Read from the congestion report and the
map of that run, the overflow lay on M6 at the pin edges of the payload-delay slices (x 28 to 135,
y 18 to 45 um), with a few edges on M4 and M2 in the session table's area. Every overflowed edge
was reported with free tracks left on the layers beside it, and detailed routing closed each time.

=====================================================  ==========  ===================
change                                                 overflow    cause addressed
=====================================================  ==========  ===================
run 011 (outline 267.30 x 178.20, density 0.70)        84 tracks   --
new outline, estimates as before                       45 tracks   wider arms
new outline, estimates from the extraction rules       77 tracks   repair now sees the
                                                                   real M6/M7 RC and
                                                                   buffers more there
region adjustment over the macro pin edges (reverted)  2,203       blocked the pins' own
                                                                   tracks
placement density 0.64 (36651c5, this run)             36 tracks   cells spread away
                                                                   from the slice pins
=====================================================  ==========  ===================

The final congestion report of this run: M6 30 edges of the 36 with any overflow, M2 5, M4 1;
usage M6 40.5%, M4 38.4%, M3 30.7%. The remaining overflow sits at the same slice pin edges, each
edge one track over, and detailed routing left 0 violations. It is not zero; the ECO's incremental
routing reopens some of these gcells (run 018 gives what it rerouted).

Hold correlation
----------------

The flow repaired hold with a 10 ps margin, yet sign-off read +3.6 ps in run 013. Reading the
flow's final report against sign-off's hold reports endpoint by endpoint showed the cause: the
worst hold ends were short scan-shift nets from a flop's QN to the next flop's SI. Hold was repaired
on global-route estimates, and those short nets lost about 6 ps each between global and detailed
routing (+10.1 ps at global route, +4.2 ps after detailed routing in the first run at the new
outline). The other suspects named for the gap (corner RC, the macros' derate, clock latency) were
not measured one by one; the repair round below closed the gap without them.

The fix (85924f6): the flow estimates wires from the same extraction rules as sign-off, and runs
one more repair round on the routed, extracted layout with the flow's own margins; its final
report times both modes at the slow and the fast corner with parasitics read for each corner.

=====================  =====================  =====================
figure                 flow's final report    sign-off
=====================  =====================  =====================
run 013, setup SS      +11.3 ps               +15.4 ps
run 013, hold FF       +3.8 ps                +3.6 ps
new outline, setup SS  +11.8 ps (density .70) +16.9 ps (trial)
new outline, hold FF   +11.1 ps (density .70) +10.1 ps (trial)
=====================  =====================  =====================

The trial was a whole sign-off with ``--release`` on the layout at density 0.70 (29 checks passed);
run 017 gives the table for the layout of record. The flow's hold now predicts sign-off's within
about 1 ps; setup stays about 5 ps pessimistic in the flow.

Worst paths in the flow's final report
---------------------------------------

From ``build/flow/route_modes.txt`` of this run (slack in ps; sign-off's own paths are in run 017).

func, slow corner, setup:

- ``u_session.g_entry[31].idle[1]`` to ``u_session.act_next_q[36]`` +7.4 (session table to the
  activity pipeline)
- ``u_lookup.resume6[4]`` to ``u_lookup.lane0_base7[62]`` +8.3 (placement address adder)
- ``u_session.end_held_q`` to ``u_session.g_entry[30].bytes[21]`` +8.5 (end of frame into a
  session's byte count)
- ``xi_data[3]`` to ``u_lookup.xi_ready`` +8.7 (install port)
- ``u_session.end_held_q`` to ``u_session.e_size_q[20]`` +9.7

func, fast corner, hold: scan-shift SI ends in ``u_lookup.resume6`` and ``u_session``, +11.2 to
+12.3, and ``reg_wdata[18]`` to ``u_regs.held_data[18]`` +12.3.

shift, slow corner, setup: ``rst_n`` to ``u_regs.counter[8][25]`` +65.0 and the other counters'
reset ends; shift, fast corner, hold: as func.

Closing figures of the flow
---------------------------

setup +7.4 ps at the slow corner, hold +11.2 ps at the fast corner, both modes; 0 router
violations; 81,345 placed instances with the 18 macros (taps, fill and decap left out); SLVT 7.4%;
utilization 63.1%.
