006 Supply grid at the SRAMs
============================

The flow's final report estimates the static drop of each rail with the platform's sources on the
grid's M9 pins. After the first full layouts it read 42 mV on VDD, against an average of 1.7 mV, and
placed the worst nodes on the eight payload register files:

::

   u_paydelay.g_slice\[4\].u_ram.g_64x64.u_macro,VDD,M1,84.3900,32.0640,0.727706
   u_paydelay.g_slice\[2\].u_ram.g_64x64.u_macro,VDD,M1,58.6700,32.0640,0.731437

A slice is 8.36 um wide, so the macro grid's M5 straps at the core's pitch of 5.4 um crossed it only
twice a rail, and all of its current went down through those vias to its M4 rails. The macro grid now
has its M5 straps at 1.35 um.

The same report found the top two supply rails of the lower tag SRAM in each stack without a via
(``PSM-9101``, 3.6% of the pin's metal). Each macro grid spanned its macro and a halo of 2 um, and the
upper macro's grid, 0.96 um away, cut the lower one's straps short. The macro grid's halo is now
0.4 um, under half the gap.

=======================================  ==========  ==========  ================
grid                                     VDD drop    VSS drop    unjoined rails
=======================================  ==========  ==========  ================
macro straps at 5.4 um, halo 2 um        42.3 mV     22.2 mV     2 in each stack
macro straps at 1.35 um, halo 2 um       18.2 mV     9.7 mV      2 in each stack
macro straps at 1.35 um, halo 0.4 um     14.5 mV     9.8 mV      0
=======================================  ==========  ==========  ================

These drops come from the flow's own estimate at the fast corner (0.77 V) with its own power and
sources. Sign-off's drop, fed at the bumps with the specification's macro power, has not been run.
The grid's vias from M6 up to M9 were held to the kit deck's cut spacing rules
(V6, V7 and V8) on the final GDS in KLayout, and none broke them; the rest of the deck did not run.
The layout otherwise stayed as before: detailed routing ended with no violation, and global routing
read -0.5 ps of setup slack and +9.0 ps of hold.
