008 Scan flop sizing and barred cells
=====================================

The layout steps barred every scan flop, as synthesis must, so no repair could size one: the input
register of the last record drove 15.4 fF from an x1 flop. Synthesis still bars the scan flops and
maps to plain flops, but the layout steps now bar only the SLVT ones.

The first layout with sizable scan flops, on the outline of 265.68 by 177.12 um, held 225 SLVT scan
flops, which the kit update bans:

::

   SDFHx1_ASAP7_75t_SL 161 SDFHx4_ASAP7_75t_SL 44 SDFHx2_ASAP7_75t_SL 19 SDFHx3_ASAP7_75t_SL 1

They came from the setup repair after detailed placement. The flow's detailed placement step bars no
cell, so that repair ran without the list of barred cells, as it had since it came in with the
layouts of the previous record, whose flops were not counted. The repair now sets the list itself. With
no SLVT flop left, the repairs spent more area on the same paths, and the cell area after global
routing rose from 12,659 to 12,986 um2, 64.8% of the rows of that outline. The outline of 267.30 by
178.20 um then came nearer to 63% after routing, so the flow went back to it.

======================================  ========  ========  =========  =======  ============  ==========
layout                                  place     cts WNS   grt WNS    hold at  utilization   SLVT
                                        WNS ps    ps        ps         grt ps   cts / grt     flops
======================================  ========  ========  =========  =======  ============  ==========
177.12 um, SLVT flops left in           +16.7     +13.0     +1.1       +9.5     62.6 / 63.2   225
177.12 um, no SLVT flop                 +17.8     +4.6      -6.3       +9.3     63.7 / 64.8   0
178.20 um, no SLVT flop                 +19.3     +13.0     +10.7      +10.1    61.5 / 62.7   0
======================================  ========  ========  =========  =======  ============  ==========

The last layout routed with no violation of the router's rules, has 76,506 instances after global
routing, 27 gcell edges over capacity, 12,818 um2 of cells and 10.6% SLVT cells. Its placed worst
slack of +19.3 ps meets the target of -36 ps. Placement scatters these figures by a percent or two of
area and by some 10 ps of slack from one netlist to the next, so the outline is derived again at RTL
freeze. Sign-off has not run on this layout.
