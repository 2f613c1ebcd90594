045 Release 4.2: release run from a clean checkout, six levels signed off
=========================================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit b6851ce in its own folder, with
an empty build folder, held to 10 of the 15 cores (``taskset -c 0-9``) while CI ran beside it.
The run built all six databases, passed every own check, netlist simulation and FC-NVMe run, and
signed off the first three levels. The session's shell stopped the run before the last three
levels (``caprera_lro_eco``, ``caprera_lro_nvme``, ``caprera_lro_respin``) began. They were then
run with the same command line (``signoff run signoff/LEVEL.toml -j 4 --release``) on the same
build, three side by side; the kit-update level was killed by the machine's memory limit after
101 s with the other two beside it, and passed when run again beside them.

===================  ==============================================  ======================
level                verdict                                         record
===================  ==============================================  ======================
caprera_lro_rect     SIGNOFF PASS, 30 passed                         21 of 21
caprera_lro_fast     SIGNOFF PASS, 30 passed                         21 of 21
caprera_lro          SIGNOFF PASS, 29 passed                         21 of 21
caprera_lro_eco      SIGNOFF PASS, 30 passed (run again)             21 of 21
caprera_lro_nvme     SIGNOFF PASS, 30 passed (run again)             21 of 21
caprera_lro_respin   SIGNOFF PASS, 30 passed (run again)             21 of 21
===================  ==============================================  ======================

Release 4.2's level::

   PASS  bench        16 of 16 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 3039 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=13649 ... power_mw=134.96 period_ns=0.64 setup_slack_ns=0.013248
     hold_slack_ns=0.011328 ...
   SIGNOFF PASS caprera_lro_rect: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 044's record. The mutants check names no survivor at release 4.2 (run
044 had two, which the seventh key-in-two-ways variant now catches); release 3.0's level keeps its
survivors 25 and 29 and release 1.0's its survivor 25, as before.

So every level is signed off at commit b6851ce with every figure equal to its record, the last
three in a second invocation on the same build rather than within the one make run.

CI on a clean clone of commit c3eaf10 (the same tree with pytest installed from the Debian
package) with an empty HOME on cores 5 to 14 passed in 1365 s, 16 lanes; release 4.2's quick
sign-off there caught 30 of 30 mutants with 808 of 808 lines and 282 of 282 branches covered, and
release 3.0's equivalence proof was OPEN as listed.
