028 Release 2.0: release sign-off of the four databases
=======================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 179ae5e, beside the folder
that holds the locked limits, with an empty build folder, started at 14:44 UTC and done at
16:25 UTC (101 minutes). The four databases were built from the committed files (the flow at four
threads, the kit update and its ECO, the release 1.1 ECO, the respin with its closing ECO), and the
own checks, the netlist simulations and the FC-NVMe runs followed; all of this took the first 14
minutes. ``signoff run --release -j 4`` then ran three levels side by side from 14:58 (done after
2400, 2491 and 2578 s), and the respin level in the first free place (2843 s). For about 35 minutes
of the run, global-route tries of run 029 ran beside it at four threads. ``make`` ended with status
0.

The respin level's record row was written by run 027 with ``--record``; the other levels compare
with the rows of runs 017 and 024. ``signoff/pending`` holds one project row, ``respin_overflow``;
the lock check found 0 pending rows that the locked list does not allow.

Own scripts
-----------

::

   FLOORPLAN PASS: 40 of 40 items passed            (flow layout; utilization 63.1%)
   FLOW RESULTS PASS                                (flow layout)
   ECO PASS: 4 of 4 items passed                    (kit-update ECO and release 1.1 ECO, each)
   FLOORPLAN PASS: 40 of 40 items passed            (respin; utilization 63.8%)
   PASS slvt share: 10.3% of 85361 cells (R 64718, L 11847, SL 8796; at most 35%)
   PASS banned cells: 0 instances of the 45 banned masters
   PASS spare reach: 0 of 84201 logic cells more than 30 um of rectilinear wire from a cluster, largest 24.9 um
   PASS cluster kinds: 58 of 58 clusters hold each of the 9 kinds
   PASS spare flops: 58 spare flops, each on a chain, with D tied low and CLK on the clock tree
   PASS drc: 0 router violations after detailed routing
   OPEN overflow: 2 tracks of global-route overflow (listed as respin_overflow)
   PASS setup: setup WNS 11.8 ps at the slow corner
   PASS hold: hold WNS 15.2 ps at the fast corner
   RESPIN CHECKS PASS
   SCAN SHIFT PASS: 33 of 33 items passed           (flow, eco, nvme and respin netlists, each;
                                                     the respin's 16 chains hold 18,070 flops with
                                                     the 58 spare flops)
   fourstate: 2 passed, 0 failed                    (flow, eco, nvme netlists)
   fourstate: 3 passed, 0 failed                    (respin netlist: resets, nvme, workload)
   12 passed, 0 failed                              (make nvme-directed: RTL and release 1.1 netlist)
   8 passed, 4 failed                               (make nvme-tests-on-1.0, as required: both
                                                     FC-NVMe runs fail on release 1.0)
   12 passed, 0 failed                              (make respin-directed: RTL and respin netlist)

Sign-off
--------

::

   SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_nvme: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 2.0 level (from its report):

::

   lock pass files: 0 of 10 locked files are missing or changed; pending: 0 pending rows are not on the locked list
   frozen pass ports, pins, pin_order, outline: 0 changes each
   goals pass setup_slack_ns 0.009524 (at least 0.007), hold_slack_ns 0.014897 (at least 0.007),
      power_mw 122.2 (at most 140), die_area_um2 48212, workload 1000 / 500 / 1000 / 16 / 12
   slack pass setup/func/SS 0.009524 ns, desc_ready to u_order.u_out_gate.u_icg/ENA
   ir pass drop/VDD 1.5651 %, drop/VSS 1.0219 % (at most 3)
   power pass total 122.2 mW on the run test=workload, mode func, corner TT
   equiv pass 18098 of 18098 registers' next states, 2300 of 2300 macro inputs proved equal
   coverage pass lines 783 of 783, branches 269 of 269
   mutants pass 29 of 30 caught (survivor 25), control 20 of 20
   bench pass 12 runs, test=nvme,seed=2 among them
   record pass every figure equal to its record (setup 0.009524 ns, hold 0.014897 ns,
      power 122.2 mW, wire 6.6905e+05 um, synth_cells 58005)

The other three levels repeat their records to the last digit: setup +12.9 / +10.1 / +10.1 ps,
hold +11.1 / +4.2 / +4.2 ps, power 193.14 / 193.52 / 193.52 mW, drop 1.98% and 2.12% / 2.04% and
2.12% / 2.04% and 2.12%. The sign-off command ran as version 1.6d.

Release 2.0 is commit 179ae5e. Of the release's goals, power (122.2 mW against at most 140), setup
and hold at the respin level (+9.5 and +14.9 ps against at least +7), the spare reach (24.9 um
against 30), router violations (0), SLVT (10.3%), banned cells (0) and utilization (63.8%) are met.
The goal of no overflow in the first global route is not: 2 tracks stay (runs 026 and 029), listed
as ``respin_overflow``. The README's open items list this and what no release covers.
