044 Release 4.2: the companion close, laid out anew in the rectangle with release 4.1's pins
=============================================================================================

Cause
-----

Release 4.1 made a frame match first the session of its own way and set. When that session was
a replaced one, the session of the frame's key at another way was left open, so an exchange that
moved to another way of its set (a second install of its key, or a remove and an install) could
have its earlier frames' descriptor leave after those of its later frames. Both cases of the
report fail on release 4.1's sources: K's way-2 session was presented at a + 109 and D0 + 98,
after K's way-1 session at a + 43 and D0 + 14. The frame needs two closes ahead of its own
descriptors, and a frame hands over at most two.

Fix
---

In ``lro_session`` (``rect/session.patch``):

- A frame that matches at its own way and set while its key has an open session at another way
  closes that session itself at S2 + 1, the companion close (reason ``install``, ordering time
  h + 8). The session is reserved from S1, so no timeout or install close takes it and a frame
  whose S1 falls in S2 + 1 neither matches it nor takes its entry as free.
- A frame of at most three beats has its E at S2, and its own close at E would meet the companion
  close in S2 + 1. Its close is held instead and acts as an install close does (the held close),
  with the reason and the CRC error and overrun flags that each entry keeps from its last E.
- A session with a held close is never continued, and every close of it carries the held reason.

The first version handed the companion close over at E + 1 and held the close at E of every
frame. Its bench found a frame that got no descriptor when its S1 fell in the companion's cycle
with the table otherwise full: the free-entry test counted the reserved entry as taken for the
match but not for the free entry. The test now reads the free entries as the allocation does.
Holding the close of a frame of four or more beats then turned out to let an install close
registered during that frame act up to 4 x NUM_SESSIONS + 8 cycles after its E, past the 208
cycles after ``a`` that the interface specification gives for an entry's old contents. Moving
the companion close to S2 + 1 leaves longer frames to close at E as in release 4.1.

Tests: the install run gains "key in two ways" (six variants, among them a five-beat frame that
closes at E, a three-beat one that holds its close, and a full table with a frame whose S1 falls
in the companion's cycle) and "moved exchange" (four variants, among them a CRC error carried by
a held close). ``make rect-tests-on-4.1`` sees "second way", "key in two ways" and "moved
exchange" fail on release 4.1's session table with the other runs passing, and fails itself
when the patch that makes release 4.1's table is emptied. ``make rect-tests-on-4.0`` sees all
seven cases fail on release 4.0's RTL and release 3.0's netlist. The 18 directed runs pass on the
RTL, and ``make rect-directed`` passes 14 of 14 on the RTL and the routed netlist.

Layout trials
-------------

Each trial is ``make rect`` in a folder of its own (``RECT_BUILD``, ``RECT_PATCH_FILE``) with the
flow's settings, trial D excepted:

=====  ============================================================  ==========  ===============  ===========  ========
trial  session table and layout                                      synthesis   ECO setup/hold   utilization  overflow
=====  ============================================================  ==========  ===============  ===========  ========
A      companion at E + 1, held close decided at E                   20,646 um2  stopped          --           --
B      held close taken from ``e_close_q`` a cycle later             20,732 um2  13.0 / 10.5 ps   65.2%        109
C      B with the flags in the entries' progress registers          20,678 um2  5.0 / 10.7 ps    64.8%        118
D      B with the free-entry mend, hold padded to 8 ps               20,677 um2  2.7 / 9.6 ps     65.0%        20
E      B with the free-entry mend                                    20,677 um2  11.0 / 10.6 ps   65.0%        21
F      E with release 4.1's pins                                     20,677 um2  3.3 / 10.3 ps    65.4%        17
S      companion at S2 + 1, release 4.1's pins                       not kept    10.2 / 10.9 ps   65.3%        369
G      S with the flags in the progress registers (release 4.2)      20,704 um2  8.9 / 11.0 ps    64.3%        298
=====  ============================================================  ==========  ===============  ===========  ========

A was stopped at placement, where the close decision at E read -6.8 ps on the E path. B's layout
put a dense cluster of the entries' close logic at x 160 to 190 um, y 80 to 100 um. E's first
layout moved pin centres by up to 42 um within their edge groups, so ``rect/config.mk`` now keeps
release 4.1's pins exactly (``rect/pins_release_4.1.tcl``, written by ``rect/pin_file.py`` from
release 4.1's sign-off DEF, built again at f933e22 byte-identical to run 041's). Padding hold to
8 ps (D) saved no area. Release 4.1 had 20,464 um2 at synthesis and 62.7% utilization.

Open: utilization 64.3% is over the floorplan check's 63 +/- 1, because the session table grew by
about 240 um2 at synthesis in the locked outline; the row ``rect_utilization`` lists it and the
check reports it OPEN. The first global route's overflow ran from 17 to 369 tracks over trials of
the same logic with the same settings. On G it is 298 tracks on 271 edges, 140 on M4, 70 on M6
and 41 on M2, nearly all at x 180 to 205 um, y 40 to 70 um, crossed by the entry vectors
``pend_held_q``, ``pend_install_q``, ``e_close_q``, ``other_q``, ``match_q`` and ``continue_q``
(``make fast-overflow-trace`` on G's clock tree database). Detailed routing ends with 0
violations. No change was tried on G.

Sign-off
--------

``signoff run signoff/caprera_lro_rect.toml --record -j 8`` on G's layout, 22 minutes::

   PASS  slack        42 of 42 items passed, 216 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  goals        15 of 15 items passed, 0 s
   figures: ... cell_area_um2=13649 wire_length_um=7.1211e+05 power_mw=134.96 period_ns=0.64
     setup_slack_ns=0.013248 hold_slack_ns=0.011328 ...
   SIGNOFF PASS caprera_lro_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ======================  ======================
figure                                     release 4.1 (run 041)   release 4.2 (run 044)
=========================================  ======================  ======================
setup, func SS                             +8.5 ps                 +13.2 ps
hold                                       +10.1 ps                +11.3 ps
power at TT on the workload                135.57 mW               134.96 mW
IR drop VDD, VSS                           2.09%, 1.41%            2.09%, 1.38%
cell area, utilization                     13,315 um2, 62.7%       13,649 um2, 64.3%
placed instances                           81,907                  85,286
hold buffers, only ahead of scan inputs    12,587, 9,805           13,019, 10,224
SLVT share                                 16.0%                   15.2%
spare reach                                25.9 um                 25.8 um
first global route overflow                14                      298
router violations                          0                       0
mutants                                    28 of 30                28 of 30
lines, branches                            787 of 787, 274 of 274  808 of 808, 282 of 282
pins, LEF abstract                         new                     equal to release 4.1's
=========================================  ======================  ======================

The mutants that survive are the companion close of a session in entry 20 (``other_q[20]`` stuck
at 0) and the overrun flag that entry 42 keeps for a held close (inverted). No case had a
companion close of entry 20 or a held close in entry 42. A seventh variant of "key in two ways"
now puts K's other-way session in entry 20 and J's session, which the frame takes for its held
close, in entry 42, and checks that no descriptor of the case carries a CRC or overrun flag. With
each fault planted by hand in a copy of the RTL the install run fails in that variant; the 18
directed runs pass without them. The sign-off's mutants check was not run again before the
release run.

Own checks on the layout: ``make rect-checks`` RECT CHECKS PASS (utilization and overflow OPEN,
listed), ``make rect-equivalence`` PASS in 35 s, ``make rect-directed`` 14 of 14,
``make netlist-sims-rect`` 33 of 33 shift items with 59 spare flops and the four-state runs,
``make handoff-rect`` 21 of 21 and the plan check 14 of 14, and ``flow/handoff_compare.py`` finds
the LEF abstract equal to release 4.1's built at f933e22.

Not done or still open
----------------------

- The closing ECO's margins (setup 4 ps, hold -0.1 ps) are run 038's, and no correlation table was
  made on this layout. The ECO read 8.9 ps, the sign-off 13.2 ps.
- No open tool was tried for release 3.0's equivalence proof.
