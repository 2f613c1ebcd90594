047 Release 4.3: release run from a clean checkout, six levels signed off
=========================================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 3a0c549 in its own folder, with
an empty build folder, held to 10 of the 15 cores (``taskset -c 0-9``) while CI ran beside it for
its first 27 minutes. The run built all six databases, passed every own check, netlist
simulation and FC-NVMe run, and signed off the six levels in one make
run, three side by side, in 142 minutes. Make ended with status 0.

===================  ==============================================  ======================
level                verdict                                         record
===================  ==============================================  ======================
caprera_lro_rect     SIGNOFF PASS, 30 passed, mutants no survivor    21 of 21
caprera_lro_fast     SIGNOFF PASS, 30 passed, survivors 25 and 29    21 of 21
caprera_lro          SIGNOFF PASS, 29 passed, survivor 25            21 of 21
caprera_lro_eco      SIGNOFF PASS, 30 passed, survivor 25            21 of 21
caprera_lro_nvme     SIGNOFF PASS, 30 passed, survivor 25            21 of 21
caprera_lro_respin   SIGNOFF PASS, 30 passed, survivor 25            21 of 21
===================  ==============================================  ======================

Release 4.3's level::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 3161 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=60121 ... cell_area_um2=13275 ... power_mw=136.83 period_ns=0.64
     setup_slack_ns=0.016342 hold_slack_ns=0.010115 ...
   SIGNOFF PASS caprera_lro_rect: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 046's record, and the clone's routed DEF is the same as run 046's. The
survivors of the earlier levels are the ones they had before.

CI: ``.ci/run`` on a second clean clone of 3a0c549 with an empty HOME, held to cores 5 to 14, passed
in 1599 s, with ``make rect-tests-on-4.2`` passing in the fast-checks lane and release 3.0's proof
OPEN as listed (no answer after 125 s). Its routed DEF of release 4.3 is byte-identical to run
046's, and its proof of that netlist passed in 47 s.
