029 Release 2.0: six more tries at the last tracks of global-route overflow
===========================================================================

Run 026's layout leaves 2 tracks of overflow in its first global route. This run reads where those
tracks come from and tries six changes, each judged at global route only (``make respin-grt`` into
a folder of its own at four threads, with a copy of ``respin/config.mk`` changed as the table says;
the second, fifth and sixth tries add one hook script each, described below the table, and not kept).
None reached 0 and none was taken: the layout of record stays run 026's.

Cause, read from the route guides
---------------------------------

The route guides saved in ``5_1_grt.odb`` of run 026 were read with a short script in the
router's Tcl, which is not kept in the repository. It lists the nets with an M6 guide across the
gcell edge at x 62.7 um between y 11 and 16 um, where the two overflowing edges lie. Of the 46 nets
found, 30 end in the gcell column at x 63.27 to 63.84 um, which holds the pins on slice 2's east
edge (x 63.41 um), and 27 of these are its write data (``wdata_in``). Their drivers stand at x 16 to
44 um. The six drivers traced further (three of slice 2's write data, two of slice 7's, one of slice
3's) are inverters fed by the receive input register ``u_parse.rx_data`` beside the ``rx_*`` pins on
the west edge (x 2 to 10 um).

Slices 2, 4 and 6 face east, towards the channels that hold their pins and the ``pay_*`` pins under
them, so each of their write-data nets crosses its own slice from the west; over the slice row the
macros block M1 to M4, and M6 is the only horizontal layer left. The router sends most of these nets
north of the row and back down the channel; it ends its rounds when the edges left over capacity
have free tracks within the platform's reserve, here one or two of them, next to the pins
of an east-facing slice or at slice 0's west edge.

The tries
---------

Overflow is the total of the first global route's final congestion report, in tracks over the
platform's reserve; setup is the worst slack after the grt stage's repair (ps).

=======================================================================  ========  =====  ==================================================
try (each on run 026's settings)                                         overflow  setup  where the overflow is left
=======================================================================  ========  =====  ==================================================
global routing without timing weights (``-critical_nets_percentage 0``)  1         +9.9   slice 4's east pin edge (x 88.4 um), M6, 7 of 6
write data of the east-facing slices held to M2-M5                       9         +11.5  slice 0's west edge and the session table
M6 supply straps 0.160 um wide instead of 0.288 (M6 capacity +6.1%)      3         +9.1   slice 4's pin edge and slice 0's west edge
the last two together                                                    2         +13.6  slice 0's west edge; one edge by the tag SRAMs
last write-data drivers of slices 1 to 7 moved above their channels      16        +9.9   slice 0's north-west corner, x 29 um, y 25 to 35 um
receive register bits of slices 1 to 7 in the row's band moved up        40        +11.6  the west arm's edge above the row, x 6 to 26 um
=======================================================================  ========  =====  ==================================================

Holding the 192 write-data nets of slices 2, 4 and 6 to M2-M5 took them off M6 over the row, but it
put them on M2 and M4 north of the row, where the session table and the receive logic already fill
those layers, and the other nets took the freed M6 over slice 0. Narrower M6 straps (the widths that
the layer allows are 0.032, 0.160, 0.288 um and up) add 33,905 tracks of M6 in the grid, yet they
change the supply grid under placement, and the new placement moved the crowded edges rather than
emptying them. The fifth try moved the 448 inverters and buffers that drive the write-data pins of
slices 1 to 7 to 2.5 to 6 um above the row, 1 to 4 um out from each slice's pin edge, before
detailed placement; the nets then all turned east at slice 0's north-west corner, and the first
route there overflowed by 16 tracks. The sixth try instead moved the 180 receive input register bits
that feed slices 1 to 7 from the row's band to 1 to 7 um above the row, with the inverters or
buffers behind them (363 cells, x kept); the wires from the ``rx_*`` pins up to them and the denser
cells there overflowed the west arm's edge by 40 tracks. Within run 026's note that placements of
one setting differ by up to about ten tracks when macros move, the first four results are the same
as run 026's 2 tracks.

What stays
----------

The first global route of the layout of record leaves 2 tracks of overflow, listed as open
(``respin_overflow``). Taking the overflow to 0 needs the write data of slices 1 to 7 to leave the
slice row's band before slice 0 and to reach their channels from the north, spread over the height
of the west arm: neither turned at one corner (the fifth try) nor heaped at the west edge just above
the row (the sixth). The ``rx_*`` pins that carry those bytes are release 1.0's and stay where they
are, from y 4 um up, so their register bits sit in the row's band; a fence for the register pushed
all other cells out (run 026). The other way, a horizontal routing layer above M6 over the row, is
not open: the block's abstract stays equal to release 1.0's, whose M8 and M9 carry only supply.
