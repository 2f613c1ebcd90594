041 Release 4.1: the install close mended, laid out anew in the rectangle and signed off
==========================================================================================

Cause
-----

Releases 1.0 to 4.0 held a timeout or install close back in every cycle in which a frame handed
a descriptor over, in a cycle with a descriptor of equal or earlier ordering time still to come,
and at the S2 of a one-beat frame that took an entry. One-beat frames two cycles apart that each
open and close a session fill every cycle, so a registered install close waited without bound.
Meanwhile ``continues`` compared way and the 7-bit generation only: after 128 installs of its way
and set a frame extended the replaced session across two host buffers, and the frames of the next
install handed their descriptors over ahead of the replaced session's. Both cases fail on the
release 4.0 sources at 48 and at 8 sessions (reference model, bench, protocol models).

Fix
---

``rect/session.patch`` on release 3.0's copy (``build/rect/src``), in ``lro_session`` alone:

- a session with a registered install close is never continued, and a placed frame takes first the
  session of its own way and set that has its key or a registered close, else its key at another
  way, so that a frame of a later install breaks the replaced session at its S2;
- a placed frame that bypasses the table closes the replaced session at S2;
- a close is held back only by a hand-over in its cycle, and ties go in the order of hand-over;
- the entries compare their way and set on one bus, the install close's in its cycle and the
  frame's otherwise.

The bound is 4 x NUM_SESSIONS + 8 cycles after w + 3 (design plan, section Sessions and ordering).
The bench's longest wait is 93 cycles, in the install run's last case.

Layout trials
-------------

Three layouts of ``make rect`` in folders of their own (``RECT_BUILD``, ``RECT_PATCH_FILE``), with
the flow and its settings unchanged:

=====  ==========================================  ==========  ==============  ===========  ========
trial  session table                               synthesis   ECO setup/hold  utilization  overflow
=====  ==========================================  ==========  ==============  ===========  ========
A      compares of its own, closes in turn         20,714 um2  14.1 / 9.0 ps   64.5%        13
B      compare bus, closes in turn                 20,703 um2  8.3 / 10.1 ps   64.1%        37
C      compare bus, lowest due entry first         20,464 um2  4.1 / 8.8 ps    62.7%        14
=====  ==========================================  ==========  ==============  ===========  ========

A and B miss the utilization target of 63 +/- 1%, so the round-robin choice of closes, which only
tightened the bound from 4 x to 3 x NUM_SESSIONS, was dropped. The final sources differ from C's in
comments and an unused function; their synthesis netlist and flow DEF are byte-identical to C's.

The first global route's 14 tracks were traced on the clock tree database
(``make fast-overflow-trace`` with the rectangle's results, report, configuration and flow given on
the command line, ``OVERFLOW_BUILD=build/overflow-trace-rectC``): all on M6, one track each, eight at
x 130 to 132 um, y 56 to 68 um, where the entries' way and set meet the lookup's ``way6`` and end
signals, three at the state SRAMs' west pin edge, two with receive data at x 72 um and one with the
lookup's end payload at x 143 um. Detailed routing ends with 0 violations. No change was tried.

Sign-off
--------

``signoff run signoff/caprera_lro_rect.toml --record -j 8``, 33 minutes::

   PASS  slack        42 of 42 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 1449 s
   PASS  goals        15 of 15 items passed, 0 s
   figures: ... cell_area_um2=13315 wire_length_um=6.8614e+05 power_mw=135.57 period_ns=0.64
     setup_slack_ns=0.008515 hold_slack_ns=0.010072 ...
   SIGNOFF PASS caprera_lro_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ======================  ======================
figure                                     release 4.0 (run 038)   release 4.1 (run 041)
=========================================  ======================  ======================
setup, func SS                             +9.2 ps                 +8.5 ps
hold                                       +10.0 ps                +10.1 ps
power at TT on the workload                134.20 mW               135.57 mW
IR drop VDD, VSS                           2.09%, 1.38%            2.09%, 1.41%
cell area, utilization                     13,405 um2, 63.2%       13,315 um2, 62.7%
hold buffers, only ahead of scan inputs    14,614, 11,494          12,587, 9,805
SLVT share                                 14.2%                   16.0%
spare reach                                25.5 um                 25.9 um
first global route overflow                7                       14
router violations                          0                       0
mutants                                    29 of 30                28 of 30 (26, 27 survive)
lines, branches                            100%                    787 of 787, 274 of 274
width, height goals                        not measured            pass
=========================================  ======================  ======================

Own checks on the layout: ``make rect-checks`` RECT CHECKS PASS (overflow OPEN, listed),
``make rect-equivalence`` PASS in 50 s, ``make rect-directed`` 14 of 14 (the install run passes on
the RTL and the netlist), ``make netlist-sims-rect`` 16 chains and 59 spare flops shifted, and
``make rect-tests-on-4.0`` sees the install run fail on release 4.0's RTL and on release 3.0's
routed netlist in each of its five cases, with the other eight runs passing. With release 4.1's
RTL put in place of release 4.0's (``FAST_SRC`` on the command line) the target fails: "+test=install
did not fail on release 4.0's rtl".

Not done or still open
----------------------

- Mutants 26 (``lro_order.sv`` line 88, ``read_valid_q``'s reset value stuck at 1) and 27 (bit 23 of
  ``~link_equal | pend_install_q`` stuck at 0, the install reason of a break of entry 23) survive.
  No run broke a session with a registered install close in entry 23; run 043 adds the case.
- The closing ECO's margins (setup 4 ps, hold -0.1 ps) are run 038's; the correlation tables were
  not made again on this layout.
- ``make handoff-rect`` and the path record were not run on this layout.
