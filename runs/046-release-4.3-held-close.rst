046 Release 4.3: the held close mended, and the chains stitched by clock leaf after the tree
============================================================================================

Cause
-----

Release 4.2 took a held close as pending (``pend_held_q``) one cycle after it was decided
(``held_now``, in S2 + 1 of the companion frame), and ``continues`` excluded only the pending
vector. In S2 + 1 the entry also stays live, because the companion close masks the frame's own
close. A frame of the same exchange whose S1 fell in that cycle therefore continued the held
session. Its E then wrote the CRC error, overrun and End_Sequence flags that the held close
reads, and the session left as one descriptor with both frames and reason ``size``. The input is
legal and fails on release 4.2's sources at 48 and at 8 sessions.

Release 4.2's layout was 64.3% utilized against the floorplan check's 63 +/- 1, and 10,224 of
its 13,019 hold buffers stood only ahead of scan inputs. The chains are stitched by location
after global placement, before the clock tree exists, so 13,561 of the 17,808 links between two
flops joined different clock leaves, and hold repair buffered 70% of those links for the skew
between leaves and 1.8% of the links within a leaf.

Fix
---

- ``rect/session.patch``: ``continues`` also excludes ``held_now``, so the frame breaks the held
  session at its S2, and the break carries the held reason and flags. Nothing else in the table
  changes. ``rect/session_4.2.patch`` turns the table back into release 4.2's, and
  ``rect/session_4.1.patch`` is written again against the mended one.
- ``rect/scan_reorder.tcl``, sourced by ``rect/post_cts.tcl`` ahead of the hold repair: every
  domain keeps its chains and ports, its flops are taken leaf by leaf (the leaves in a serpentine
  over their centres, the flops of a leaf along a nearest-neighbour path from the previous
  leaf's last flop), first synchronizer stages stay off chain ends, repeaters left without a
  load are removed and the chain record is written again. Outline, pins, macro plan, grid,
  margins and the closing ECO are release 4.2's.

Tests
-----

The install run gains "behind a held close": the report's input in six variants (F1 of one and
of two beats with a CRC error, with End_Sequence, or under ``SIZE_LIMIT`` = 2112) and a control
with F2 a cycle later. ``make rect-tests-on-4.2`` sees it fail on release 4.2's table with 22
error lines in the six fault variants and none in the control, for example::

   ERROR cycle 11657: behind a held close 1, F1's session: descriptor ... bytes=4 frames=2 ...
     reason=4 ... expected reason 7, 1 frames, 2 bytes, ...
   ERROR cycle 11657: behind a held close 1, F1's session: crc error flag 0, overrun flag 0,
     expected 1 and 0

and fails itself with the patch emptied. On release 4.3 the directed runs pass on the RTL and
the routed netlist (``make rect-directed``, 14 of 14), and ``make rect-tests-on-4.1`` and
``rect-tests-on-4.0`` pass as before. The install run also passes in Verilator (``tb/run.sh``).

The reference model's release 4.2 rules already broke such a session, so release 4.3 gives the
same outputs; 14 new cases and a per-descriptor property over seeds 300 to 307 and 400 to 407
pass (582 tests). The pipeline model reached the case but set the held close at E; with
``HELD_FROM_E = false`` it now ends in CE-21, and ``make model-faults`` catches 26 of 26.
``make model`` still fails on its listed cover "held close waits".

Layout
------

``make rect`` (trial A in ``build/rect-43a``, then ``build/rect`` with the same result, DEF and
netlist byte-identical)::

   Scan chains by clock leaf: 18314 flops, 17101 of 18298 links within a leaf, 241 repeaters removed
   [INFO RSZ-0032] Inserted 3248 hold buffers.          (release 4.2: 8755)
   Total          3907919       1245883           31.88%             2 /  1 / 16
   new eco        func   slow        8.5        0.0      34.7        0.0      0      0      0
   new eco        func   fast      123.6        0.0      11.9        0.0      0      0      0

``make rect-checks``: RECT CHECKS PASS with
``PASS utilization: 62.6% (13275 um2 of cells in 21220 um2 ...)`` and the overflow of 16 tracks
OPEN as listed. ``make fast-overflow-trace`` on the clock tree database: 16 edges of one track,
14 on M6, seven of them in a row at x 115 to 120 um, y 116 um under the entries' set vectors and
the close record, the rest single edges.

Sign-off
--------

``signoff run signoff/caprera_lro_rect.toml --record -j 8``, 34 minutes (the constraint audit of
exceptions, clocks and SDC took 2031 s of it)::

   PASS  slack        42 of 42 items passed, 462 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  goals        15 of 15 items passed, 0 s
   figures: ... synth_cells=60121 ... cell_area_um2=13275 wire_length_um=7.1698e+05 power_mw=136.83
     period_ns=0.64 setup_slack_ns=0.016342 hold_slack_ns=0.010115 ...
   SIGNOFF PASS caprera_lro_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ======================  ======================
figure                                     release 4.2 (run 044)   release 4.3 (run 046)
=========================================  ======================  ======================
setup, func SS                             +13.2 ps                +16.3 ps
hold                                       +11.3 ps                +10.1 ps
power at TT on the workload                134.96 mW               136.83 mW
IR drop VDD, VSS                           2.09%, 1.38%            2.11%, 1.43%
cell area, utilization                     13,649 um2, 64.3%       13,275 um2, 62.6%
placed cells (macros aside)                85,268                  78,145
hold buffers, only ahead of scan inputs    13,019, 10,224          4,917, 992
synthesis cells                            59,537                  60,121
first global route overflow                298                     16
router violations                          0                       0
mutants                                    28 of 30                30 of 30, control 20 of 20
lines, branches                            808 of 808, 282 of 282  808 of 808, 282 of 282
LEF abstract                               equal to release 4.1's  equal to release 4.1's
=========================================  ======================  ======================

Own checks on the layout: ``make rect-equivalence`` PASS in 30 s, ``make netlist-sims-rect`` 33 of
33 shift items (chains 0 to 13 inverting, 14 and 15 not, through the new order) with the 59 spare
flops shifted and the four-state runs, ``make handoff-rect`` plan check 14 of 14, and
``flow/handoff_compare.py`` finds the LEF abstract equal to release 4.1's.

Not done or still open
----------------------

- The first global route keeps 16 tracks (``rect_overflow``); release 4.1 had 14. No change was
  tried for them.
- The closing ECO runs with run 038's margins; no new correlation table was made. The ECO read
  8.5 ps, the sign-off 16.3 ps.
- The placed cells fell by 7,123 with the hold buffers, to 78,163 instances with the macros,
  against the specification's estimate of about 85,000 at NUM_SESSIONS = 48, the top of its range.
- The other levels' flows still stitch by location; the reorder is set in ``rect/config.mk`` only.
