035 Release 3.0's first global-route overflow traced
====================================================

Release 3.0's first global route leaves 6 tracks of overflow on six gcell edges, one track each
(run 031, ``fast_overflow``). This run finds the nets on those edges and the capacity that each of
them exceeds. Release 3.0 is not changed: its tree-stage database is copied out of ``build/fast`` and
routed again in ``build/overflow-trace``.

How it was run
--------------

``checks/overflow_trace.tcl`` loads the copy of ``4_cts.odb`` and ``4_cts.sdc`` as the global route
stage does, with ``fast/config.mk`` and the faster grade's estimates hook, so the platform's layer
adjustment (25% on M2 to M7), the routing layers M2 to M7 and the stage's route arguments
(``-congestion_iterations 30 -congestion_report_iter_step 5 -verbose``) are the same. It runs pin
access and one global route, and nothing after it. The command was::

   make -f Makefile -f checks/overflow.mk fast-overflow-trace FLOW_CPUS=11-14

It used 4 threads pinned to four cores and took 8 s. The route's congestion report is byte for
byte the stage's (``cmp`` against ``build/fast/flow/reports/asap7/caprera_lro/base/congestion.rpt``),
and the script's own comparison passed::

   PASS first global route: 6 tracks on 6 gcells, marker for marker as the stage's report
   PASS overflow trace: 6 edges with their nets in .../build/overflow-trace/overflow_edges.txt

The final congestion table of the route, as in the stage's log::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              630759        250542           39.72%             1 /  0 /  1
   M6              558733        243405           43.56%             1 /  0 /  5
   Total          3902984       1156784           29.64%             2 /  0 /  6

The report's markers give a gcell with the capacity and usage of all horizontal layers summed, so the
script reads each layer from the gcell grid that the route leaves, and takes the nets on an edge from
their route guides on that layer. In every gcell without a supply shape the grid's usage less the
nets found is the reserve exactly, which confirms both readings.

The six edges
-------------

Each edge is the boundary between a gcell and its east neighbour, given by its x and the gcell's
rows. Tracks is the layer's count in the gcell, and open is what is left to nets after the reserve
and the supply shapes.

====  =====  ======  ==================  ======  ====  ====  ==============================
edge  layer  x (um)  y (um)              tracks  open  nets  place
====  =====  ======  ==================  ======  ====  ====  ==============================
1     M4     107.73  70.68 to 71.25      12      6     7     middle band of the lower arm
2     M6     29.64   17.10 to 17.67      9       6     7     west edge of slice 0
3     M6     183.54  60.99 to 61.56      9       6     7     middle band, east of the notch
4     M6     115.71  65.55 to 66.12      9       6     7     middle band
5     M6     116.28  65.55 to 66.12      9       6     7     middle band
6     M6     116.28  66.69 to 67.26      9       6     7     middle band
====  =====  ======  ==================  ======  ====  ====  ==============================

So the description in run 031 and the pending list has the layers of two edges the wrong way round.
The edge at slice 0 is on M6, and the M4 edge is in the middle band. Run 031 also places release
2.0's 2 tracks on the same band, but run 029 found them at slice 2's write-data pin edge.

The nets, with the registers and macros that their driver's fan-in and their loads' fan-out reach
(``overflow_edges.txt`` lists drivers, loads and positions):

====  ===========================================  ==================================================
edge  nets                                         what they carry
====  ===========================================  ==================================================
1     ``_033507_``                                 a key comparison, ``u_lookup.key6`` against the
                                                   entries' keys, toward ``u_session.match_q`` and
                                                   ``continue_q``
1     ``_049948_``, ``_049960_``, ``_050005_``     session state terms (``act_next_q``, ``open_q``,
                                                   ``e_close_q``, ``pend_install_q``) driven at x 159
                                                   to 173 um into the alloc, continue and match logic
                                                   at x 99 to 106 um
1     ``_015173_``                                 ``u_session.g_entry[39].offset[11]`` to its
                                                   comparison and to the scan input of
                                                   ``u_lookup.resume6[21]``
1     two clock nets                               the gated clocks of entries 7 and 21 (progress
                                                   gates)
2     ``_023561_``, ``_024395_``, ``_024401_``,    receive data from ``u_parse.rx_data``, inverted at
      ``_027618_``, ``net6977``                    x 25 to 27 um, to the write data of slices 2 and 7
                                                   and to two hold buffers at x 66 and 67 um before
                                                   other slices' write data
2     ``_021627_``, ``_021809_``                   the slices' read and write address from
                                                   ``u_paydelay.ring_write``
3     ``net4449``, ``net5055``, ``net12222``,      session state (``alloc_q``, ``match_q``,
      ``net20614``                                 ``act_next_q`` and others) fanned east to
                                                   ``u_session.close_record`` and the entries' idle
                                                   and pending logic at x 182 to 256 um
3     ``net11693``                                 ``u_lookup.head_address7`` to
                                                   ``u_session.address_q`` and ``close_record`` at
                                                   x 242 um
3     two clock nets                               the gated clocks of entries 44 and 46 (identity
                                                   gates)
4, 5  ``_042191_``, ``net12138``, ``net14378``,    key comparisons (for ``_057990_`` also generation,
      ``_057990_``                                 offset and sequence) driven at x 49 to 113 um into
                                                   the match and continue logic at x 119 to 131 um
4, 5  ``net20583``                                 a session state term
4, 5  two clock nets                               the gated clocks of entries 44 and 46
6     ``_044701_``, ``net10303``, ``net12162``,    key comparisons driven at x 36 to 110 um into the
      ``net17961``, ``_055996_``, ``_057997_``     match, continue and frame-extension logic at x 117
                                                   to 137 um
6     one clock net                                the gated clock of entry 32 (identity gate)
====  ===========================================  ==================================================

Cause
-----

Five edges carry the session table's match logic and state logic. The 2,688 key bits of the 48
entries stand in the west (x 2 to 105 um, y 57 to 146 um), while ``match_q`` and ``continue_q``
stand under the notch (x 132 to 186 um, y 44 to 72 um), so the comparison results run east
across the lower arm between x 105 and 132 um. That crossing is edges 1, 4, 5 and 6. Edge 3 is the
state logic that fans out from the match and alloc registers to ``close_record``, which is spread
over x 170 to 256 um. The trunks of five entries' gated clocks cross the same band and take 9 of the
35 places on these five edges. The sixth edge is release 2.0's cause again (runs 021, 029): receive
data and slice addresses cross slice 0, where the macro blocks M2 to M4 and M6 is the only
horizontal layer left.

The limit is the horizontal capacity of the band as a whole, and M6 is where it runs out. A gcell
row is 0.57 um, which gives M6 (pitch 0.064 um) 9 tracks, or 8 in some rows. The reserve holds back
3 of them and leaves 6, as the marker at slice 0 shows (``capacity:6 usage:7``). The VDD and VSS
straps on M6 are 0.288 um wide, one every 2.7 um (a pair at 5.4 um pitch), and the rows that hold
one carry 0 to 3 nets in place of 6. In the ten rows from y 62.70 to 68.40 um at x 116.28 um, M6 has
89 tracks, of which the reserve and the two straps take 39, which leaves 50 for nets. The route uses
47. At edges 2 to 6, M4 in the same gcell is full and M2 is full or one or two tracks short (15/15
and 12/12 at edge 4). The overflowing M6 rows sit between two straps, or next to one::

   edge 4: M6 horizontal, gcell (202, 115) to the next, boundary at x 115.71, y 65.55 to 66.12
     capacity 9, usage 10, nets 7, blocked and reserve 3
     same gcell, other layers of the direction (capacity/usage): M2 15/15, M4 12/12
         (202, 113)   y 64.41  9/8   5  3
         (202, 114)   y 64.98  8/8   0  8  VDD strap y 65.12-65.40, 1 VDD via pad
       * (202, 115)   y 65.55  9/10  7  3

On M4 at edge 1, the reserve holds back 3 of 12 tracks. The M4 pads of the via stacks from the M2
rails up to the M5 VSS and VDD straps at x 107.70 and 107.89 um stand on the edge in every row and
take 2 more. In the overflowing row and in one other row of the eleven read, one further track is
taken, which the supply shapes do not explain. The project adds no adjustment of its own to the
routing layers. Its partial blockage over the session table (143 to 170 um by 48 to 68 um) steers
placement only. M7 runs vertically, and M8
and M9 carry only supply, so no horizontal layer above M6 is open.

The first routes of run 031's other tries were read for the places of their markers only. They
left 9 to 18 tracks, most of them at slice 0's west edge (x 28 to 34 um) and the rest in the
session table's logic under and beside the notch (x 150 to 226 um, y 42 to 69 um), with two at
slice 2's pin edge and one beside the reorder buffer. The try without the router's high effort
(try a) left 9 tracks with 1,407 cells of rebuilt logic (named ``remap``) in its tree-stage DEF,
against 9,827 here, so the logic that the high effort rebuilds does not set the count, although
such cells drive 7 of the 16 signal nets on edges 3 to 6.

What was not run
----------------

- No change was tried. Moving the match and continue registers toward the entry keys, or narrower
  M6 straps in the band, are the candidates. Run 029 found that narrower straps over the whole grid
  moved the congestion rather than removing it.
- The extra M4 track at edge 1 was not traced.
- Release 2.0's layout was not traced with this script. Its 2 tracks stand as run 029 read them.
- The script's branch for vertical edges did not run, since this route has none.
- The script was seen to fail on three bad inputs: a missing database
  (``FAIL overflow trace: no .../4_cts.odb``), release 2.0's congestion report in place of the
  stage's (``FAIL overflow trace: this route's markers differ from the stage's``), and a run
  without its output folder set (``FAIL overflow trace: TRACE_OUT is not set``).

The first global route of release 3.0 keeps its 6 tracks, and the later routes of the stage still
clear them, with 0 violations after detailed routing.
