026 Release 2.0 layout on the updated kit
=========================================

The respin is built by ``make respin``: the flow's stages in ``build/respin/flow`` with
``respin/config.mk``, on the release 1.1 sources with the power patch (28 macro clock gates), the
updated kit's Liberty at both corners with its 45 banned cells as dont_use from synthesis on, and
its raised capacitance in the estimates and the extraction rules. A closing ECO (the kit-update
ECO's script, margins 9 ps) then repairs on the routed database and writes ``build/respin/final.*``.
Release 1.0's pins are copied shape for shape from its layout, before and after the flow's pin
placement.

Macro plan
----------

Run 021 found the overflow of release 1.0 over the payload-delay row: the receive data fanned east
over the eight slices, where M2 and M4 are blocked and only M6 is left. We moved the row onto the
south core edge, at release 1.0's x, so that the write data reach each channel from the rows north
of the row. The pay_* pins sit under release 1.0's channels, so each channel still stands over the
pins of the two slices that face it. Slice 0 now faces west, to the receive input register beside
the rx_* pins that carry its bytes, and is flipped north to south, so its read data leave at the top
of its edge. The tag, state and reorder macros keep their regions (the reorder buffer moved 16 um
down onto the same edge). A soft partial blockage at 50% over the session table below the notch
(143 to 170 um by 48 to 68 um) keeps its match logic and clock gates from packing where every route
between the arms passes. It steers placement only and is left out of the sign-off DEF, whose reader
refuses a soft partial blockage (``respin/sign_off_def.py``).

The first global route of each try, in tracks over the platform's reserve (the total of the
stage's final congestion report, as ``checks/flow_results.py --level respin`` reads it):

===========================================================================  ========  =========
try (each on the one before unless said)                                     overflow  kept
===========================================================================  ========  =========
release 1.0's plan, updated kit, ungated RTL, hold margin 15 ps               140       no
row on the south edge, 12 um channels, gated RTL, hold margin 10 ps           15        yes
11 um channels, gated branches without double spacing, hold 12 ps             30        yes
row 28 um in from the west edge, density 0.62                                 48        no
slice 0 facing west, slice 7 east                                             31        no
placer aiming at 90% of routing capacity                                      42        no
density 0.58                                                                  13        yes
receive input register fenced west of and above the row                      205       no
hold margin 14 ps (the layout of a first full sign-off trial)                 14        yes
slices reordered by the height of their rx_* pins, with the blockage          10        no
payload output registers fenced north of the row                              328       no
release 1.0's x on the edge, with the blockage                                45        no
the same, slice 0 facing west                                                 4         no
the same, slice 0 also flipped north to south (this layout)                   2         yes
slice 2 flipped too                                                           8         no
10 um channels                                                                25        no
===========================================================================  ========  =========

Placements of one setting differ by up to about ten tracks when the macros move, so only the
large steps are read as causes: the south edge, the session table's density, and the channels over
the pay_* pins. A fence (the region type that the placer honours) also pushes every other cell out
of its box, which is why both fences made things far worse.

What is left
------------

The first route of this layout leaves 2 tracks on two horizontal gcell edges inside slice 2 at its
write-data pin edge (x 62.7 um, y 12.5 and 14.3 um, capacity 6, usage 7). The stage's later
incremental routes clear them: the grid saved with ``5_1_grt.odb`` has no edge over capacity, and
detailed routing ends with 0 violations. The goal of no overflow in the first route is not met and
stands open in the pending list (``respin_overflow``); ``doc/respin_congestion.png``
(``make respin-congestion-picture``) shows the map.

Results
-------

======================================  ===============  ================
figure                                  release 1.0      release 2.0
======================================  ===============  ================
global-route overflow, first route      36 tracks        2 tracks
router violations                       0                0
setup at SS, flow's last report         --               +10.8 ps
hold at FF, flow's last report          --               +14.4 ps
utilization (floorplan check)           63.1%            63.8%
SLVT share                              --               10.3%
banned cells of the updated kit         1,012            0
instances (route stage)                 81,345           83,622
spare clusters                          19               58, each with a scan flop
largest distance to a spare cluster     114.5 um         24.9 um
======================================  ===============  ================

The closing ECO found no setup or hold miss above its margins; it padded 4,169 hold ends that met
narrowly: 570 cells resized, 1,757 hold buffers added and 9,435 nets routed again. Timing in the ECO's
own extraction, in ps::

   new eco   func   slow   setup 10.8   hold 31.6
   new eco   func   fast   setup 146.6  hold 14.4
   new eco   shift  slow   setup 163.5  hold 34.4
   new eco   shift  fast   setup 416.2  hold 15.3

``make respin-checks`` passes the floorplan (63.8%), SLVT (10.3%), banned cells, spare inventory
(58 clusters of the nine kinds, every logic cell within 24.9 um of rectilinear wire, 58 spare flops
each on a chain with D tied low and CLK on the tree) and router violations, and reports the overflow
open. ``make netlist-sims-respin respin-directed`` passed: the scan shift through all 16 chains with
the spare flops, the four-state runs and the 12 directed runs on the RTL and the routed netlist.

The gated macro clocks are balanced with the registers that launch into and capture from the
macros (``make respin-macro-skew``, macro pin arrival less register arrival):

==============  ==========================  ==========================
group           SS worst / mean (ps)        FF worst / mean (ps)
==============  ==========================  ==========================
payload delay   -13.4 / -4.7 (write clock)  -12.9 / -7.4 (write clock)
reorder buffer  -9.9 / -5.7 (write clock)   -9.0 / -2.0 (write clock)
state           -13.8 / -0.1 (launch)       -9.4 / -1.3 (launch)
tag             -10.1 / 0.9 (launch)        -8.6 / -0.7 (launch)
==============  ==========================  ==========================

Not judged here: the sign-off of this layout, which run 027 records.
