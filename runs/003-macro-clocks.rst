003 SRAM clock pins and the clock tree
======================================

The usual advice for the open tree builder is to take the SRAM clock pins off the clock before the
tree is built and to hang them on leaves of the register tree afterwards, because the builder would
otherwise give the SRAMs a branch of their own that arrives early. We tried this with the router's
tree builder at ``NUM_SESSIONS`` 40, with the RTL of commit 1272417 and the work tree, and compared it
with leaving the 18 SRAMs on the clock net.

The first tries hung each SRAM on a leaf by hand. Picking the leaf by the macro's origin left pins
up to 77 ps of wire from their driver, and hanging them two stages nearer the root, to give hold
margin at the SRAM inputs, slowed every register behind those stages instead:

::

   4871.5 4934.9 ^ u_lookup.g_way[0].u_state.g_256x128.u_macro/clk (fakeram_256x128)
   ...
   76.8  334.1 ^ u_lookup.g_way[1].u_tag.g_256x64.u_macro/clk (fakeram_256x64)

(The first line is from a version that searched only for buffers, while the tree starts with an
inverter pair, and so left the pins on the root net.)

Left on the clock net, the SRAMs were balanced with the registers, and the register latencies stayed
within 32 ps:

=====================================  =========  ========  ========  =========  ==============
SRAM clock pins                        setup ps   TNS ps    hold ps   cells      register latency
=====================================  =========  ========  ========  =========  ==============
on the nearest leaf by macro origin    +2.7       0         -102.3    64,856     not measured
two stages above the nearest leaf      -146.6     -18,666   -264.7    69,572     189 to 800 ps
on the nearest leaf by pin             -153.7     -8,900    +9.5      77,909     243 to 511 ps
left on the clock net                  +5.4       0         +9.8      72,937     319 to 351 ps
=====================================  =========  ========  ========  =========  ==============

Timing is after the clock tree and its repair, setup at the slow corner and hold at the fast one,
with placement parasitics. The flow now leaves the SRAMs on the clock net. With that, the port
registers lay within 15.6 ps of the mean register arrival at the slow corner and 13.7 ps at the fast
one, inside the 30 ps that sign-off allows.

The same runs showed that hold repair gave way to setup and took its buffers back
(``RSZ-9487``). The clock tree step now repairs setup, then hold with leave to take setup slack, then
setup again.

The fakeram models ask for 50 ps of hold at every input, so the hold buffers at the SRAM inputs
(about 7,000 of them) are expected. Sign-off's own clock checks were not run.
