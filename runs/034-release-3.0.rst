034 Release 3.0
===============

Release 3.0 is commit 52cd41a. From a clean clone of it in ``/work/rel30``, with an empty build
folder, the whole sign-off ran as a release:

    make signoff SIGNOFF_ARGS=--release

It began at 22:09 and ended at 00:09 (7,198 s), with ``make rc 0``. The five databases were built
and checked first, and the first three levels were signing off by 22:40. In its first half hour
the machine also ran release 2.0's function checks, a power check of release 2.0 and the hand-off
views of run 031's layout. The sign-off command ran as 1.6d.

=====================  =========  =====  ==========  =========  =========  ========  ======
level                  verdict    items  setup ps    hold ps    power mW   IR %      record
=====================  =========  =====  ==========  =========  =========  ========  ======
caprera_lro            PASS       29     +12.9       +11.1      193.14     2.12      21/21
caprera_lro_eco        PASS       30     +10.1       +4.2       193.52     2.12      21/21
caprera_lro_nvme       PASS       30     +10.1       +4.2       193.52     2.12      21/21
caprera_lro_respin     PASS       30     +9.5        +14.9      122.20     1.57      21/21
caprera_lro_fast       PASS       30     +14.4       +10.5      134.78     1.72      21/21
=====================  =========  =====  ==========  =========  =========  ========  ======

The last lines of the five logs::

    SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS caprera_lro_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caprera_lro_nvme: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caprera_lro_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caprera_lro_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

At every level the lock check passed and every figure equalled its record (21 of 21), so releases
1.0, 1.1 and 2.0 keep their recorded figures, and release 3.0 gives those of run 032. The fast
level's goals are met: setup +14.4 ps and hold +10.5 ps at 640 ps (at least 7), and power
134.78 mW (at most 140).

Ahead of the sign-off, make ran the own checks of every level and the netlist simulations:

- ``checks``, ``eco-checks``, ``nvme-checks``, ``respin-checks`` and ``fast-checks`` passed. The
  fast level's floorplan check read 62.9%, SLVT 13.4%, no banned cell, every logic cell within
  25.2 um of a spare cluster and 58 spare flops on chains, and 0 router violations. Its global-route
  overflow (6 tracks) and release 2.0's (2) were reported OPEN, as ``signoff/pending`` lists them.
- The scan shift passed 33 of 33 items on each of the five netlists, and the four-state runs
  passed at each level, at 640 ps on release 3.0's netlist.
- The FC-NVMe runs passed on release 1.1, 2.0 and 3.0 (RTL and netlist), and failed as required on
  release 1.0's RTL and netlist.

Not covered: the DRC deck samples windows of the die, the SRAMs are black boxes, and the antenna
check has no rules in the kit, at every level as before. The hand-off views of release 3.0 were not
part of this run; ``make handoff`` writes them from the same layout (commit b218792, after the
release commit, changes only ``flow/handoff.mk`` and its check).
