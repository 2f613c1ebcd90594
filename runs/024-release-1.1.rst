024 Release 1.1: release sign-off of the three databases
=========================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 758f33d with an empty build
folder, started at 01:11 UTC and done in 74 minutes: the flow (four threads), the kit update and its
ECO, the release 1.1 ECO, the own checks of the three layouts (all passed), the scan shift and
four-state simulations of every level's netlist, the FC-NVMe runs, then ``signoff run --release`` on
8 cores for each configuration in turn. The release 1.1 level's record row was written by its own
run with ``--record`` on commit f2d88b9's files (SIGNOFF PASS, 29 passed), committed as 758f33d;
the other two levels compare with run 017's rows. Nothing is open in ``signoff/pending``.

Two earlier starts of this run were stopped: their checkouts lay where the sign-off command finds
no locked limits to compare, so its lock check read "not applicable". The run of record found
them and passed the lock check at every level.

Own scripts
-----------

::

   ECO PASS: 4 of 4 items passed                     (kit-update ECO and release 1.1 ECO)
   SCAN SHIFT PASS: 33 of 33 items passed            (flow, eco and nvme netlists, each)
   fourstate: 2 passed, 0 failed                     (each netlist: resets and workload; resets and nvme)
   12 passed, 0 failed                               (make nvme-directed: RTL and release 1.1 netlist)
   8 passed, 4 failed                                (make nvme-tests-on-1.0, as required)
   nvme-tests-on-1.0: both FC-NVMe runs fail on release 1.0's RTL and netlist, the other runs pass

Sign-off
--------

::

   SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_nvme: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 1.1 level:

::

   lock pass 0 of 2 locked files are missing or changed
   frozen pass ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes each
   frozen pass layer V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
   figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3
   equiv pass 18016 of 18016 registers' next states proved equal to the synthesised netlist
   bench pass 12 runs, test=nvme,seed=2 among them
   coverage pass lines 783 of 783, branches 269 of 269
   mutants pass 29 of 30 caught (survivor 25), control 20 of 20
   slack pass setup/func/SS 0.010115 ns, u_session.end_held_q$_SDFFE_PP0P_/QN to u_session.g_entry[36].bytes[21]$_DFF_P_/D
   slack pass hold/func/FF 0.004214 ns, u_lookup.lane0_base7[33]$_DFF_P_/QN to u_lookup.lane0_base7[31]$_DFF_P_/SI
   ir pass drop/VDD 2.0354 %, drop/VSS 2.1231 % (at most 3)
   drc pass deck ran 258 rules
   record pass every figure equal to its record (setup 0.010115 ns, hold 0.004214 ns, power 193.52 mW,
      wire 6.2954e+05 um, synth_cells 58690)

Before and after the release 1.1 ECO, from this run: setup +10.1 ps and hold +4.2 ps at both
levels, drop 2.04% (VDD) and 2.12% (VSS) at both, power 193.52 mW at both, wire length 629,525 um
before and 629,541 um after (+16 um, the new net). The first two levels repeat run 020 to the last
digit. Release 1.1 is commit 758f33d.

What a release does not cover is in the README's open items: the global-route overflow of 36 tracks
over the payload-delay row (its cause is in run 021; a fix changes the base layers), the thin hold
of the ECO layouts, the planned size, the surviving mutants, the counter wrap outside the sign-off
bench, the deck's sampling, and the spare-gate inventory.
