011 Static drop at the payload-delay macros
===========================================

The first whole sign-off run (run 010) read a static drop of 5.41% on VDD and 4.61% on VSS at
193.3 mW, against 3% per rail. Both worst pins sit on the payload-delay register files:

::

   Worstcase IR drop: 3.79e-02 V
   Percentage drop  : 5.41 %
   u_paydelay.g_slice\[3\].u_ram.g_64x64.u_macro,VDD,M1,75.7720,32.0640,0.662100
   u_paydelay.g_slice\[4\].u_ram.g_64x64.u_macro,VSS,M1,84.2360,32.0640,0.032265

At the workload each of the eight slices draws 10.2 mW, 2.5 mW of it from ``power.macro_mw`` and
the rest from its Liberty. That puts 82 mW into a strip of about 100 by 28 um, where the block
as a whole averages 4 W/mm2.

Where the drop accrues
----------------------

Sign-off's voltage file holds only the pins of instances. To see the grid itself, we wrote its
resistor network out of sign-off's own solver script with ``write_pg_spice``, put each instance's
current on its pin node, and solved the network in ngspice. The table splits the drop at the worst
pin at the current-weighted mean voltage of both ends of each via layer, over the two slices
nearest the worst pin and the straps around them. This re-solve reads 1.7 and 0.7 mV more than
sign-off's solver on run 010's layout, and 0.2 and 0.4 mV more on the new one. We did not trace that
difference and use the split only for shares.

=================================  =========  =========  =========  =========
drop in mV                         VDD        VSS        VDD        VSS
                                   run 010    run 010    now        now
=================================  =========  =========  =========  =========
bumps to the M9 over the slices    21.3       20.6       6.5        7.4
M8 and its vias                    1.4        2.6        0.8        1.5
M7                                 6.0        0.1        0.1        0.1
M6-M7 vias                         0.6        0.6        0.4        0.4
M6                                 4.2        4.6        0.9        1.1
M5 and its vias to M6              1.3        1.0        1.2        1.4
M4-M5 vias                         0.9        1.0        1.0        1.0
M4 pin rails                       4.0        2.5        2.4        2.4
worst pin                          39.6       33.0       13.4       15.2
                                   slice 3    slice 4    slice 3    slice 2
=================================  =========  =========  =========  =========

The causes, by layer:

- More than half lay in the mesh between the bumps and the slices. Each bump was one source
  square, 1.6 um on a side, on a single M9 strap, so its whole current crowded into that strap.
- VDD lost 6 mV along M7 and VSS 0.1 mV. The M6 pair ran side by side, with the VSS strap under
  the VSS M8 strap but the VDD strap 2.8 um from its own, so all VDD current ran along the
  0.288 um M7 straps between the two.
- M6 carried the current up to 5.4 um from the M7 straps, 10.8 um apart, to the slices' M5 straps.
- The solver draws a macro's current at the middle of each of its M4 supply rails, so the rail
  between the nearest M5 straps and that middle carries all of it.

With the bumps modelled as pads (below), the logic at the top of the channel between state SRAMs
0 and 1 came next, at 18.8 mV on VDD. Its flops and clock and repair buffers draw about 11 W/mm2,
and their rails run up to 2.9 um to the one M5 strap of each rail in the 9.6 um channel.

Bumps as pads
-------------

A C4 bump on a 50 um pitch is commonly 20 to 25 um across, and it is tied to every top strap of
its rail that it covers. We assume a square pad of 20 um, the low end of that range. The two
rails' bumps stand 35.4 um apart on the diagonal, so this leaves 7 um between the corners of
neighbouring pads. ``signoff/bump_sources.py`` now feeds each bump at every crossing of its rail's
M9 and M8 straps that lies wholly under the pad, since the solver has its nodes at those vias.
That gives 9 to 16 points a bump, and 6 or 8 at the edge, where the pad reaches past the outline.
The bump lattice is unchanged, with 15 bumps on VDD and 14 on VSS, now fed at 150 and 154
points. On run 010's layout the pads alone read 25.3 mV (3.61%) on VDD and 17.4 mV (2.49%) on VSS.

The integration notes' Power section does not yet state this pad size, which the block's figure
depends on.

Grid
----

=========  ==============================  ==================================  ============
layer      run 010                         now                                 power share
=========  ==============================  ==================================  ============
M5 (core)  0.12 um pair every 5.4 um       every 2.7 um                        4.4 to 8.9%
M6         0.288 um pair side by side      each strap under its rail's M8      10.7%
           every 5.4 um                    strap, every 5.4 um
M7         0.288 um straps every 10.8 um   every 5.4 um                        5.3 to 10.7%
M8, M9     1.6 um straps every 5.4 um      unchanged                           59%
=========  ==============================  ==================================  ============

- Each M6 strap now runs under the M8 strap of its rail, so M6, M7 and M8 meet in stacked vias and
  the current no longer runs along M7.
- M7 straps every 5.4 um halve the run along M6 to the slices' M5 straps.
- Core M5 straps every 2.7 um halve the run along the rails to a strap and double the vias from
  the rails, for the dense logic.
- M8 and M9 stay as they were. On both layers wires of 1 um and wider need 1 um of spacing, and M8
  wires may be at most 2 um wide, so a rail could take at most 33% of M8, against 29.6% now. Wider
  M9 straps alone were not tried.

We separated the three changes on run 010's layout, with the grid rebuilt by pdngen on its routed
database and sign-off's solver script run again at run 010's power, fed at the pads:

======================================  ==========  ==========  ============================
grid                                    VDD mV      VSS mV      worst pin (VDD, VSS)
======================================  ==========  ==========  ============================
as in run 010                           25.3        17.4        slice 3, slice 4
M6 under M8                             22.1        20.1        channel top, slice 4
M6 under M8, M7 every 5.4 um            20.9        14.9        channel top, slice 2
all three changes                       13.2        14.8        slice 3, slice 2
M5 every 2.7 um alone                   25.1        17.3        slice 3, slice 4
======================================  ==========  ==========  ============================

M6 under M8 alone raised VSS because the top VSS M6 strap over each slice moved 0.5 um up, past
the end of the slice's M5 straps, and so lost its vias to them (the M5-M6 vias over slice 4 fell
from 30 to 25). With M7 every 5.4 um as well, both rails fell.

Result
------

The layout was rebuilt from the floorplan on eight threads, on the netlist of run 009 and the
flow of commit 634fa3c, which adds the spare gate clusters. The bump points were then written
again from its DEF. Sign-off's power and ir groups read:

::

   Worstcase IR drop: 1.32e-02 V
   Percentage drop  : 1.89 %
   u_paydelay.g_slice\[3\].u_ram.g_64x64.u_macro,VDD,M1,75.7720,32.0640,0.686786
   u_paydelay.g_slice\[2\].u_ram.g_64x64.u_macro,VSS,M1,58.4120,32.0640,0.014823

==================================  ===================  ===================
                                    run 010              now
==================================  ===================  ===================
static drop, VDD                    37.9 mV (5.41%)      13.2 mV (1.89%)
static drop, VSS                    32.3 mV (4.61%)      14.8 mV (2.12%)
workload power                      193.3 mW             193.4 mW
setup WNS at global route           +8.3 ps              +9.9 ps
hold WNS at global route            +10.7 ps             +9.3 ps
global route overflow (tracks)      48                   84
router violations                   0                    0
sign-off routing and drc            pass                 pass
==================================  ===================  ===================

The logic at the top of the west arm's channel now reads 12.0 mV on VDD. Of the drop left, half
is in the mesh between the pads and the slices, and the next largest part is the model of the macro
pins.

Sign-off's grid, routing and drc groups pass on the new layout, the deck on 98 of the 486 windows as
in run 010. Its markers in rules that stock blocks break too, which are not judged, rose from 76,221
to 122,922. The largest counts are enclosure rules of the vias (V7.M8.AUX.2 52,808 and V4.M5.AUX.2
23,590), of which the grid now has more. Utilization is 64.4% and the SLVT share 10.4%.

In the ir group the only failing item was the pending row ``caprera_lro:ir``, under which nothing
failed any more. The row has since been removed. The ir group was not run again for this record,
nor the whole sign-off, so slack, antenna, LVS and the other groups are not checked here.
