042 Release 4.1's release run
=============================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit f933e22 with an empty build
folder, beside a CI run held to 10 cores, took 7,622 s (127 minutes), building the six databases
and running every level's own checks, netlist simulations and directed runs first::

   SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_nvme: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_rect: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed at every level, so the figures of the release 1.0 to 3.0 layouts equal
their records and release 4.1's equal run 041's: setup +8.5 ps, hold +10.1 ps, 135.57 mW. The
release run counts the level's own bench alone: mutants 28 of 30 at the rectangle, the bench
before run 043's entry-23 case.

The CI run beside it (``.ci/run`` on a clean clone of f933e22, empty HOME, ``taskset -c 5-14``)
passed in 1,925 s, with release 3.0's equivalence proof OPEN as listed (``fast_equivalence``).
