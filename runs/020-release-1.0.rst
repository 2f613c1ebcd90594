020 Release 1.0: release sign-off of both databases
===================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit e248ded with an empty build
folder, started at 20:00 UTC: the flow (four threads, 3 minutes on this machine), the kit update,
the ECO stage, the own checks of both layouts (floorplan, SLVT, flow results, ECO checks: all
passed), then ``signoff run --release`` on 8 cores for each configuration in turn (1,575 s and
1,319 s for their longest checks). A release run compares its figures with ``runs/signoff.csv``,
which run 017 wrote with ``--record``; nothing is open in ``signoff/pending``. A first start with eight flow threads was stopped before
synthesis had ended, because the record was made with four and results repeat only at a fixed
thread count.

Commit d13367f (the kit measurement of run 019: a make target, its scripts, tests and documents)
landed while the ECO level ran. None of the files that the sign-off read changed: the input
hashes in both ``report.json`` files are those of e248ded's files and of the layouts built from
them. Release 1.0 is commit e248ded.

caprera_lro (the flow's layout)
-------------------------------

::

   SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack pass setup/func/SS 0.012854 ns (at least 0), xi_data[3] to u_lookup.xi_ready$_SDFF_PP0_/D
   slack pass hold/func/FF 0.011085 ns (at least 0), u_lookup.resume6[25]$_DFF_P_/QN to u_lookup.resume6[24]$_DFF_P_/SI
   ir pass drop/VDD 1.9796 % (at most 3), 13.9 mV at clkbuf_leaf_108_clk (26.136, 176.85)
   ir pass drop/VSS 2.1216 % (at most 3), 14.9 mV at u_paydelay.g_slice[2].u_ram.g_64x64.u_macro (59.228, 32.064)
   drc pass deck ran 258 rules
   record pass 21 of 21 items: every figure equal to run 017's (setup_slack_ns 0.012854, hold_slack_ns 0.011085,
      power_mw 193.14, cell_area_um2 13166, wire_length_um 6.2925e+05, timed_endpoints 77188)

caprera_lro_eco (the kit-update ECO's layout, updated kit)
-----------------------------------------------------------

::

   SIGNOFF PASS caprera_lro_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen pass logic, ports, pins, pin_order, outline: 0 changes each
   slack pass setup/func/SS 0.010115 ns (at least 0), u_session.end_held_q$_SDFFE_PP0P_/QN to u_session.g_entry[36].bytes[21]$_DFF_P_/D
   slack pass hold/func/FF 0.004214 ns (at least 0), u_lookup.lane0_base7[33]$_DFF_P_/QN to u_lookup.lane0_base7[31]$_DFF_P_/SI
   ir pass drop/VDD 2.0354 % (at most 3), 14.2 mV at clkbuf_leaf_108_clk (26.136, 176.85)
   ir pass drop/VSS 2.1231 % (at most 3), 14.9 mV at u_paydelay.g_slice[2].u_ram.g_64x64.u_macro (59.228, 32.064)
   drc pass deck ran 258 rules
   record pass 21 of 21 items: every figure equal to run 017's (setup_slack_ns 0.010115, hold_slack_ns 0.004214,
      power_mw 193.52, cell_area_um2 13159, wire_length_um 6.2952e+05)

The record check was not applicable in run 017 (a recording run); here it ran and passed at both
levels. The build is repeatable: the flow's own figures (setup +7.4 ps, hold +11.2 ps, 81,327
cells in the SLVT check) and the ECO's (81,367 cells, 63.1% utilization) equal run 016's and 018's.

What a release does not cover is in the README's open items: the global-route overflow of
36 tracks, the thin hold of the ECO layout (+4.2 ps at sign-off), the planned size, three
surviving mutants, the counter wrap outside the sign-off bench, and the deck's sampling.
