021 Global-route overflow read again
====================================

The layout of record (runs 016 to 020) ends global routing with 36 tracks of overflow on
36 gcell edges, against the capacity left after the platform's 25% adjustment on M2 to M7, and
every such edge has free tracks (GRT-9010); detailed routing ends with 0 violations. This run
reads where the overflow lies and tries two further changes, each on a copy of the build folder
restarted at the tree stage; neither is taken into the layout of record.

Where it lies
-------------

The congestion report of the flow's ``5_1_grt`` stage (``congestion.rpt``) lists 35 edges, all of
them horizontal. Set against the macro boxes of the final DEF:

========================================================  =====
place                                                     edges
========================================================  =====
over a payload-delay macro (fakeregfile_64x64, 8.36 x 28)  23
within 2 um of one (the halo)                              5
elsewhere                                                  7
========================================================  =====

The eight payload-delay macros stand in one row along the south edge (y 18 to 46 um, x 29 to
132 um), as pairs that nearly abut, with 9 um channels between the pairs. The macros' layouts
obstruct M1 to M4, so a horizontal route across the row has M6 alone (M2 and M4 are the other
horizontal layers). Over a macro an M6 gcell edge holds 6 tracks after the adjustment, and the
usage is 7. The cause is the horizontal traffic across the slice row, not the pin edges themselves.

The 118 nets that the report names on edges in the slice row (x 25 to 140 um, y 15 to 50 um) were
read from the routed database, pin by pin. Most run from the receive data registers and their
logic west of slice 0 (x 3 to 27 um) to the write data pins of slices 1 to 7 or to cells in the
channels at x 40 to 44, 65 to 70, 91 and 117 to 122 um; a few are the shared write and read
address nets of the slices and scan enables. The payload enters at the west and fans out east
over the row, so each macro further east is crossed by the data of every slice beyond it.

Tries
-----

======================================================  ========  ===========================
change                                                  overflow  result
======================================================  ========  ===========================
layout of record                                        36        --
``-congestion_iterations 100`` (30 in the flow)          36        the router stopped after 6
                                                                  extra rounds, as with 30:
                                                                  the limit was not reached
M6 adjustment 15% from global routing on                17        tightest spot (29.6, 39.9)
(``set_global_routing_layer_adjustment``)                         over slice 0 at 108%; setup
                                                                  at global route 3.8 ps
                                                                  against 4.4
======================================================  ========  ===========================

A smaller reserve on M6 leaves 17 edges over, at the same macros, so the overflow is not only
the reserve. Neither change was taken: the first changes nothing, and the second lowers a reserve
without moving the traffic. A fix would change the floorplan: wider channels between the slice
pairs, or the slices turned so that the crossing traffic gets M4 in the channels. Either changes
the macro plan inside the locked outline and needs a new layout of record.
