007 Placement repair, outline and macro pin access
==================================================

Three changes followed the first full layouts, on the RTL of commit 2469cce at high effort.

Placement repair
----------------

The flow's scan stitching first placed the design with a router option that OpenROAD lacks, so that
placement now runs with plain options. With it the placed worst slack swung to -127.8 ps on a path
that no step had sized yet: the ``xi_data`` input register ``u_lookup.word[8]`` drove 15.4 fF from
an x1 scan flop (178 ps from clock to output), and two more cells each took 123 ps on long wires.

::

   u_lookup.word[8]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L) u_lookup.close_set[0]$_DFFE_PP_/D  -127.85
   u_lookup.word[8]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L) u_lookup.close_set[5]$_DFFE_PP_/D  -105.80

The flow's placement stage buffers for slew and load but repairs no setup, so the placed timing
measured unsized cells rather than the depth of the RTL. The detailed placement step now ends with a
setup repair. The worst placed paths then lay in the session table's close and aging logic, and all
met:

::

   u_session.idle_limit_q[1]$_DFF_P_/QN u_session.act_next_q[34]$_SDFF_PP0_/D   14.19
   u_session.end_held_q$_SDFFE_PP0P_/QN u_session.e_close_q[27]$_SDFF_PP0_/D    16.36
   u_session.end_held_q$_SDFFE_PP0P_/QN u_session.e_size_q[43]$_SDFF_PP0_/D     19.15

The repair also sized cells down, so the cell area after the clock tree fell from 12,787 to
12,427 um2 on the same outline.

Outline
-------

With the smaller area, the outline of 267.30 by 178.20 um gave 60.7% after the clock tree and 62.0%
after global routing. One step of 1.08 um down, 265.68 by 177.12 um, gives 62.3% and 63.2%, nearer
to 63%, so the flow now uses it. Its core is 33,399 um2, of which the macros and their halos take
13,375 um2, leaving 20,024 um2 of rows. H/2 = 88.56 um still holds a state SRAM with both halos.

Macro pin access
----------------

On the new outline detailed routing left 342 violations, all on M4 along the pin edge of
``u_order.u_buffer_high``:

::

   Violations left: 131 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4, 53 Corner Spacing on M4,
   51 Lef58EolKeepOut on M4, 2 Lef58EolKeepOut on M5.

The supply rails of ``fakeregfile_128x64`` stop 0.048 um from its pin edge, and an M5 track now
crossed the pins 0.004 um inside that edge, so the router ended its M4 wires on the pins too close to
the rails. Every macro now moves west by less than one M5 pitch, so that an M5 track runs 0.012 um
outside its pin edge. Macros that stood back to back then stood 0.04 um apart, which broke the M4
spacing between their obstructions (four violations), so they now keep 0.12 um apart.

=========================================  ========  ========  =========  ==========  ===========
layout                                     place     cts WNS   grt WNS    route DRC   utilization
                                           WNS ps    ps        ps                     after cts
=========================================  ========  ========  =========  ==========  ===========
267.30 x 178.20, no placement repair       -127.8    +13.0     +8.3       0           62.4%
267.30 x 178.20, placement repair          +13.7     +14.6     +8.4       0           60.7%
265.68 x 177.12                            +17.5     +12.2     +9.5       342         62.1%
265.68 x 177.12, pin edges off the tracks  not kept  not kept  not kept   4           not kept
265.68 x 177.12, backs 0.12 um apart       +14.2     +13.4     +6.7       0           62.3%
=========================================  ========  ========  =========  ==========  ===========

Hold after the tree was +9.3 to +10.0 ps in every row, and after global routing +8.8 ps in the last.
The final layout has 78,124 instances after global routing, 12,655 um2 of cells (63.2%), 76 gcell
edges over capacity in global routing and 12.0% SLVT cells. The flow's own drop estimate read
12.7 mV on VDD and 10.6 mV on VSS. Sign-off has not run on it.
