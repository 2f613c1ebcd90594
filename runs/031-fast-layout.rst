031 Release 3.0 layout at 640 ps
================================

Release 3.0 is release 2.0's function at a core period of 640 ps, laid out anew in the same outline
with release 2.0's pins, macro plan, spare clusters and hook scripts (``make fast``, into
``build/fast``). The path record of release 2.0's layout at 640 ps (run 030) gave -59.7 ps, with
1,009 endpoints negative, most of them in the session table's frame-end stage and the lookup's
placement sums. This record gives the settings that took the new layout to +9.2 ps, what the area
and the hold buffers did, and why the timing patch holds no RTL hunk.

Every layout below ran the flow from synthesis with ``CORE_PERIOD=640`` on 4 threads, each in a
build folder of its own (``make fast-final FAST_BUILD=...``), and took 4 to 6 minutes. Slacks are
the flow's own reports (``route_timing.txt``, setup at SS and hold at FF in mode ``func``), and
utilization is ``checks/floorplan_check.py`` on the flow's final DEF.

Tries
-----

======  ==========================================  ========  =========  =======  ==========  ============
try     settings                                    WNS ps    TNS ps     hold ps  util %      hold buffers
======  ==========================================  ========  =========  =======  ==========  ============
first   release 2.0's configuration, hold pad 14    -34.3     -2,002.6   +15.1    63.8        15,172
a       hold padded to 9 ps                         -26.0     -2,071.3   +10.8    62.9        13,154
d       a, clock buffers in SLVT                    -6.2      -29.5      +10.7    --          --
c       a, the router's high effort                 +8.3      0          +10.5    62.8        11,593
e       c and d                                     +7.7      0          +11.0    62.3        11,178
======  ==========================================  ========  =========  =======  ==========  ============

The first layout followed release 2.0's configuration. Its closing ECO reached only -26.1 ps and
left +4.3 ps of hold at FF, after 1,880 cells, and took utilization to 64.5%, which fails the
floorplan check. Two causes showed in the paths:

- Nine tenths of the 15,172 hold buffers stand ahead of scan inputs (9,396 chain ends on ``SI``),
  padded to 14 ps where the goal is 7. The same padding sat on setup paths from the ports: the
  worst path, ``xi_data[36]`` into ``u_lookup.xi_ready``, went through three hold buffers (45 ps)
  at the input before the set hash. Padding to 9 ps saved 2,000 buffers, about 190 um2, and 8 ps on
  the worst path.
- The repair stopped early. Its log said that further steps cost more area than they gained, and
  the failing paths ran through 19 levels of SLVT logic with about 40 ps of clock skew against
  them, the launch flops sitting one buffer level deeper behind their clock gates than the capture
  flops (``u_lookup.offset6``/``resume6`` into ``lane0_base7``, ``u_session.end_held_q`` into
  ``e_close_q``, ``e_size_q`` and the entries' ``bytes``). The router's high effort, which adds
  setup repair rounds and places the logic that it writes anew, closed every endpoint by the clock
  tree stage (+3.7 ps there, against -42.9 ps).

SLVT clock buffers (try d) cut the tree's insertion delay and with it the derate that every
register pair pays, but did not close on their own, and added little to the high effort (try e).
We took try c, which keeps release 2.0's clock buffers and sits in the middle of the floorplan
check's window.

The layout of record
--------------------

``fast/config.mk`` reads release 2.0's configuration and pads hold to 9 ps, and the fast flow's
estimates hook raises the router's effort at every stage. ``make fast`` at commit a891968 gave
the same layout as try c. The closing ECO (``eco/eco.tcl`` to 9 ps of setup and hold) then resized
85 cells, added 126 and rerouted 877 nets:

=====================  ===========  ===========
figure                 flow, route  closing ECO
=====================  ===========  ===========
func setup, SS         +8.3         +9.2
func hold, FF          +11.0        +11.0
shift setup, SS        +55.7        +55.7
shift hold, FF         +11.0        +11.0
=====================  ===========  ===========

``make fast-checks`` on ``build/fast/final.def``:

=========================  ==============================================================
check                      result
=========================  ==============================================================
utilization                62.9% (13,242 um2 of cells in 21,067 um2), target 63 +/- 1
SLVT share                 13.4% of 81,581 cells (R 56,541, L 14,076, SL 10,964)
banned cells               0 of the 45 banned masters
spare reach                largest 25.2 um (``output1613``), 58 clusters of nine kinds
spare flops                58, each on a chain
scan chains                16 whole, 18,070 of 18,074 flops on chains
router violations          0
first global route         6 tracks of overflow, listed as ``fast_overflow``
=========================  ==============================================================

The first global route leaves one track over capacity on six gcell edges, five on M6 in the
horizontal band across the middle of the lower arm and one on M4 at the pin edge of the
south-west payload-delay macro (``build/fast/congestion.png``). Release 2.0 leaves 2 on the same
band. The stage's later routes clear them and detailed routing ends with no violation. We did not
trace these six further.

Area and power against release 2.0
----------------------------------

=============================  ===========  ===========
figure                         release 2.0  release 3.0
=============================  ===========  ===========
synthesis, cells               58,023       58,097
synthesis, area um2            20,477.0     20,459.6
first placement, instances     66,403       67,144
first placement, setup WNS     +8.1 ps      -45.3 ps
final instances                83,622       81,473
hold buffers                   17,232       11,593
final cell area um2            13,436       13,242
utilization                    63.8%        62.9%
=============================  ===========  ===========

Synthesis at 640 ps gave nearly the netlist of 711 ps, and every later difference comes from the
layout. The cells that the high effort added to the logic are fewer than the hold buffers that
the lower padding saved, so release 3.0 ends 194 um2 smaller than release 2.0. The sign-off power
and its breakdown are in run 032. We did not run a power breakdown of the first placement.

Timing patch
------------

``fast/timing.patch`` changes only the copy's design description, which gives ``clk`` 640 ps so
that the bench runs at that clock. It holds no RTL hunk. The path classes of run 030 met +9 ps in
the layout without one, and each RTL change would have needed its own equivalence proof or bench
coverage for no gain against the goals. The RTL of ``build/fast/src`` is byte for byte release
2.0's (``diff -r build/respin/src/rtl build/fast/src/rtl`` prints nothing), so no equivalence run
was made between them. The lookup's placement sums and the frame-end stage's size tests stay the
first candidates for a retimed hunk if a later grade needs one.

``make quick-fast`` at 640 ps passed lock, design, bench, coverage and mutants. Mutant 29
(``u_session.acting[17]`` stuck at 0 in ``acting & pend_install_q``) survives at 640 ps. The same
mutant is caught at 711 ps by the bench's run ``+test=nvme +seed=2`` (``make quick-respin`` on the
same machine, whose ``mutants.csv`` names the same change as number 29). The RTL is unchanged, so the bench's stimulus is what moved: its
register clock keeps 5 ns while the core clock shortens, which moves every register access against
the core cycles. The bench is locked, so the survivor stays listed.
