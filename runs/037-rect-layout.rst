037 Rectangle layout tries at 640 ps
====================================

Release 4.0's layout runs release 3.0's configuration and hook scripts in the rectangle of run 036
(``make rect``, into ``build/rect``). Every try below ran the flow from synthesis at 4 threads in a
build folder of its own (``make rect-grt`` or ``make rect RECT_BUILD=build/rect-X``, with the
setting under test on the command line). Overflow is the total of the first global route's
congestion report (``5_1_grt.log``), the figure that the flow-results check holds to 0. Slacks are
the flow's reports: ``grt_timing.txt`` and ``route_timing.txt`` (setup at SS, hold at FF, mode
``func``) and ``route_modes.txt`` for the shift mode.

Tries
-----

=====  ===============================================  ==========  =====================  ========  ===============  =========
try    settings                                         overflow    by layer               grt WNS   routed WNS/hold  shift WNS
=====  ===============================================  ==========  =====================  ========  ===============  =========
first  the plan (commit f55daa1 without the reset fix)  28          M6 20, M4 4, M2 3, M7 1  +3.6    +7.1 / +10.5     -122.8
a      core reset fixed at the middle                   9           M6 6, M2, M3, M4 1     +4.4      +5.3 / +10.5     +51.8
b      a, partial blockage under the lookup group       10          M6 8, M2 1, M4 1       +4.8      --               --
c      a, placement density 0.54 (0.58)                 11          M6 10, M2 1            +4.5      --               --
d      b and c                                          7           M6 5, M4 2             +4.6      --               --
e      a, setup repair margin 10 ps (5)                 7           M6 5, M2 1, M4 1       +5.5      +8.9 / +9.8      +95.6
h      d, desc_* pins east of the reorder pair          5           M6 5                   +2.8      --               --
f      h, setup repair margin 10 ps                     16          M6 13, M2 2, M7 1      --        -1.4 / +10.1     +70.6
=====  ===============================================  ==========  =====================  ========  ===============  =========

The partial blockage covered x 28 to 190 um, y 36 to 48 um at 50%, as release 2.0's covered its
crowded band.

What the tries showed:

- The core reset. In the first layout the placer put the core reset's synchronizer and bypass at
  the east edge, and the shift mode's reset path missed by 122.8 ps after routing. Fixed at the
  middle of the core (``rect/reset.tcl``), the same path kept +51.8 to +95.6 ps. This also moved
  the placement enough to take the overflow from 28 tracks to 9.
- The overflow lay in three places, read from the congestion pictures of the first layout and of
  try d (``make respin-congestion-picture CONGESTION_FLOW=...``): the band under the lookup group
  (y 38 to 46 um), where its outputs turn east toward the session table on M2, M4 and M6; M6 over
  the pin edges of the lookup group's state and tag SRAMs, where only M6 runs across a macro; and
  M6 over the reorder pair, where desc_* pin nets crossed it. Each try aimed at one of them: the
  blockage and the lower density at the band, the desc_* pins at the reorder pair. Each
  relieved its own place, but the total moved between 5 and 16 tracks, and try f, which combined
  them with the setup margin, gave 16. The spread from run to run is as large as the effect.
- Setup. With release 3.0's setup margin of 5 ps the routed layout kept +5.3 ps, and the closing
  ECO reached only +5.7 ps in its own timing after 1,763 added cells, mostly hold buffers. With a
  margin of 10 ps (try e) the routed layout kept +8.9 ps. The worst paths run from ``xi_data``
  through the set hash into ``u_lookup.xi_ready``, whose clock arrives about 40 ps before the mean
  that the port budget counts from. Try f, with the blockage and the lower density, lost it again
  (-1.4 ps routed).

Chosen layout
-------------

The level takes try e's settings: the plan, the core reset at the middle and a setup margin of
10 ps, with no blockage and release 3.0's density of 0.58. Its first global route leaves 7 tracks of
overflow, five on M6 at the pin edges of state SRAMs 1, 2 and 3 (x 29, 105 and 115 um) and two on
M2 and M4 in the band under the lookup group below its tag channel (x 65 um, y 46 um), and detailed
routing ends with no violation. The row ``rect_overflow`` in ``signoff/pending`` lists it
with the tries above. The layout of record is built again in ``build/rect`` from the committed
settings: its synthesis, placement and final flow database equal try e's line for line, and its
figures are in run 038.

Not run: a change of the macro plan (the lookup group stays whole as in release 3.0), wider
reorder channels, and a lower M6 reserve, which would only hide the overflow.
