009 Cells of the kit update allowed again
=========================================

The flow had barred the cells that the later kit update bans (SLVT flops, latches and clock gates,
and XOR2x1 and XNOR2x1 in every Vt) from synthesis on. That anticipates an update that comes after
sign-off, and it would leave the ECO nothing to swap, so the first sign-off layout now uses the kit as
it is. Only flops without a scan twin, the platform's usual bars and inferred clock gates stay barred.

The layout was rebuilt from synthesis on the RTL of commit daf1ece, on eight threads. It now holds
cells that the update bans:

::

   207 SDFHx1_ASAP7_75t_SL   79 SDFHx2_ASAP7_75t_SL   1 SDFHx3_ASAP7_75t_SL   110 SDFHx4_ASAP7_75t_SL
   XOR2x1: 59 L, 277 R, 48 SL   XNOR2x1: 90 L, 276 R, 64 SL

=========================  ==========  ==========  =========  ==========  ===========  =========
layout                     place WNS   cts WNS     grt WNS    hold at     utilization  SLVT
                           ps          ps          ps         grt ps      after grt    cells
=========================  ==========  ==========  =========  ==========  ===========  =========
update's cells barred      +19.3       +13.0       +10.7      +10.1       62.7%        10.6%
update's cells allowed     +1.4        +13.5       +8.3       +10.7       64.1%        10.2%
=========================  ==========  ==========  =========  ==========  ===========  =========

The placed hold of -3.8 ps is repaired with the clock tree. Global routing ended with 48 tracks of
overflow on 47 gcell edges, and detailed routing with no violation. The final database has 79,129
instances (macros in, taps, fill and decap out), and its DEF, GDS and netlist went to the first whole
sign-off run.
