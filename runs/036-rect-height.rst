036 Rectangle height from the first placement
=============================================

Release 4.0 keeps the L's width of 268.92 um and takes its height, in whole rows of 0.27 um, from
the first placement of the planned macro arrangement: the lookup group whole against the north and
west core edges as in release 3.0, the eight payload-delay slices on the south edge in the east
half, and the reorder pair in the south-west corner. Three heights were placed side by side, each
from synthesis in a build folder of its own at 4 threads (``make rect-place RECT_BUILD=...
DIE_AREA=... CORE_AREA=...``), on the rectangle's configuration of commit 94b6658 with the height
given on the command line. Utilization is ``checks/floorplan_check.py`` on each ``place.def`` with
that height's outline, and timing is the flow's placed report (setup at SS, hold at FF, ``func``).

Figures
-------

==========================  ==========  ==========  ==========  ======================
                            495 rows    497 rows    499 rows    release 3.0 (L)
==========================  ==========  ==========  ==========  ======================
die                         133.65 um   134.19 um   134.73 um   268.92 x 179.28 um L
core less macros and halos  20,931 um2  21,078 um2  21,220 um2  21,067 um2
cells at first placement    11,941 um2  11,922 um2  11,923 um2  11,812 um2
utilization at placement    57.0%       56.6%       56.2%       56.1%
expected at the final       64.0%       63.4%       63.0%       62.9% (measured)
placed setup WNS / TNS      -5.5/-16.0  -7.9/-187.8 -6.2/-16.6  -45.3/-10,318.7
placed hold WNS             -3.6        -1.2        +1.5        -9.0
==========================  ==========  ==========  ==========  ======================

Release 3.0 grew from 11,812 um2 of cells at its first placement to 13,242 um2 in its final layout
(factor 1.121: the clock tree, hold buffers, repair and the closing ECO). With the same growth,
499 rows come nearest 63% (63.0%), and every height inside the locked range of 493 to 501 rows
stays within a point of it. The plan's estimate of 497 rows used release 3.0's final cell area,
but the rectangle's first placement holds 110 um2 more cells than release 3.0's, mostly buffers
on the longer receive and install buses. The outline is fixed at 499 rows, 268.92 x 134.73 um
(36,231 um2), for the rest of the release, and the floorplan check holds the final layout to
63 +/- 1%.

The rectangle takes the lookup group's halo on two sides where the L took it on one: macros and
halos deduct 13,287 um2, against 13,174 um2 in the L.

First-placement path record
---------------------------

``make path-record`` on the 499-row placement, with ideal clocks and wires estimated from the
placement with the kit's layer values (``PATH_RECORD_SPEF`` empty), beside release 3.0's own first
placement read the same way (setup at SS, ``func``, 640 ps):

==========================  ================  =================
class                       release 3.0       rectangle
==========================  ================  =================
session loop S1             -45.26 (51 neg)   +5.32
session loop S2             -47.70 (49 neg)   +68.37
inside u_lookup             -42.73 (74 neg)   -1.57 (2 neg)
inside u_session            -45.96 (277 neg)  -0.69 (2 neg)
inside u_paydelay           -22.98 (6 neg)    -0.32 (2 neg)
between units               -25.73 (6 neg)    +6.00
input port to register      -6.77             +23.75
register to output port     -15.01            -2.41
all endpoints               -47.70 (466 neg)  -2.41 (7 neg)
==========================  ================  =================

The arrangement holds the lookup's cycle-5 paths (``inside u_lookup``) and the session loops, so no
macro moved before routing. The shift mode told otherwise: setup -235.0 ps, 795 endpoints
negative, all from ``rst_n``. The placer had put the core reset's synchronizer and bypass at
(253, 62) um beside the register port, so ``rst_n`` ran 190 um east through nine buffers before
its tree began. The next layouts place those five cells fixed at the middle of the core
(``rect/reset.tcl``), as the review finding on the mid-edge clock and reset asks.

Not run: heights of 493 and 501 rows, and a path record of the 495 and 497 placements.
