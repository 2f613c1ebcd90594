040 Release 4.0 release run
===========================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit 55e3c9e in ``/work/rel40``,
with an empty build folder (a link to a new folder under ``/var/cache``) and the installed kit and
tools, from 07:28 to 09:07 UTC on 24 December 2026: 5,914 s. make built the six databases, ran
every level's own checks, the netlist simulations of every level and the FC-NVMe runs, and then the
six sign-offs, three side by side at four threads each. make ended with exit 2, because one
sign-off did not pass.

Own checks, simulations and FC-NVMe runs
----------------------------------------

All passed: the floorplan check at every level (40 of 40 items at the five earlier levels, 43 of 43
at release 4.0 with its outline goals), RESPIN, FAST and RECT CHECKS PASS, the scan shift 33 of 33
and the four-state runs on all six netlists, the FC-NVMe runs on releases 1.1 to 4.0 (12 passed
each), and the FC-NVMe runs failing on release 1.0 as required (8 passed, 4 failed, which the
target expects). The layouts of releases 3.0 and 4.0 came out byte for byte as in the main checkout
(``final.def`` compared, and the closing ECO's figures of release 4.0).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_nvme: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caprera_lro_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL caprera_lro_rect (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The lock passed and the record check passed 21 of 21 figures at every level, so releases 1.0 to
3.0 keep their recorded figures and release 4.0 equals run 038's record. At release 4.0 the
``goals`` check failed on the same two items as in run 038 and nothing else:

.. code-block:: text

   ERROR goals        11 of 13 items passed, 0 s
           error width_um: this run measured no figure width_um; it has all_levels_cells, ...
           error height_um: this run measured no figure height_um; it has all_levels_cells, ...

A release run allows no open item, so the two ``tool:`` rows of ``signoff/pending`` do not count
here. The design meets both goals (``die_width_um`` 268.92 and ``die_height_um`` 134.73 in the
report, and the floorplan check's ``PASS goal width_um`` and ``PASS goal height_um``). Release 4.0
is therefore not signed off by the sign-off command; every other goal and check of the level passes.

Release 4.0's figures in this run: setup +9.198 ps, hold +9.997 ps, power 134.20 mW, IR drop 2.09%
(VDD), mutants 28 of 30 (survivors 25 and 29: a release run does not count the install-close bench,
which catches 29 outside it, run 038), coverage 100% of lines and branches by the locked bench.
Release 3.0's: setup +14.399 ps, hold +10.491 ps, 134.78 mW, IR 1.72%, mutants 28 of 30, as in its
record.

Not covered
-----------

- The machine had other work beside this run: a CI run on 10 of its cores for its first 21 minutes.
- The hand-off views (``make handoff``) are not part of ``make signoff`` and were not rebuilt in
  this checkout.
