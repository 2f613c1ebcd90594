Integration notes
=================

These notes are for the chip team that places two Caprera-LRO blocks, one behind each port's
MAC. Port behaviour is given in the interface specification and the block's construction in the
design plan.

Outline and pins
----------------

The block is an L: a rectangle of 268.92 x 179.28 um without its north-east quarter
(x > 134.46 um, y > 89.64 um), which the PCIe DMA engine takes. The die in the DEF and LEF is that
polygon. Rows start 2.16 um inside the outline.

====================================  =====================================================
edge                                  pins
====================================  =====================================================
west, lower half                      ``rx_*``
west, upper half                      ``xi_*``
south, west half                      ``pay_*``
south, east part                      ``desc_*``
inner horizontal edge of the notch    ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``
north edge of the west arm            ``scan_*``
====================================  =====================================================

Pins on the notch edges stand 0.1 um inside the outline, because the router treats the notch as a
wide obstruction and a pin on its edge breaks the M5 spacing to it. Signal pins are on M4 and M5,
and the supply pins on M9.

Clocks and resets
-----------------

- ``clk`` is 711 ps and ``reg_clk`` 5 ns, with no phase relation. The block holds all
  synchronizers of the register port. Its crossings are bounded to 711 ps by
  ``set_max_delay -ignore_clock_latency``, and hold is not checked between the clocks.
- ``rst_n`` and ``reg_rst_n`` are asynchronous. Each passes through its own synchronizer, which
  asserts and releases on that domain's clock. The two resets can be used alone or together.
- The clock tree of ``clk`` reaches the 18 SRAMs and about 17,900 registers, and the tree of
  ``reg_clk`` about 70 registers. The port registers lie within 30 ps of the mean register
  arrival, which the port budgets count from.

Port budgets
------------

All budgets count from the mean clock arrival at the block's registers, with a BUFx4 RVT driver
and a 5 fF load at each port.

=================  =============  ==============================================
interface          clock          budget outside the block
=================  =============  ==============================================
``rx_*``           ``clk``        input 320 ps
``xi_*``           ``clk``        input and output 390 ps
``pay_*``          ``clk``        output 285 ps
``desc_*``         ``clk``        input and output 355 ps
``reg_*``          ``reg_clk``    input and output 2.0 ns
``scan_*``         both, shift    30% of the 10 ns shift period
=================  =============  ==============================================

Every port is registered inside the block. ``desc_ready`` loads only a skid register.

Power
-----

The supplies are VDD and VSS. M1 and M2 carry the rails, M5 and M6 straps join the rails and
the SRAMs' M4 pins, and an M8/M9 mesh carries the current. The block expects bumps of each rail on
a 50 um grid, the two rails half a pitch apart, landing on its M9 straps. The sign-off drop
analysis feeds the block only at those bumps, each taken as a 20 um pad tied to every crossing of
its rail's M9 and M8 straps under it. A smaller bump raises the drop. The chip's own drop adds to the block's, so the 3%
limit per rail must be shared out between the levels.

Test
----

``scan_en`` and ``scan_mode`` must be 0 in functional mode. In test, ``scan_mode`` = 1 bypasses
both reset synchronizers, and ``scan_en`` = 1 shifts the 16 chains at up to 100 MHz. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``reg_clk``. Every scan flop inverts, so a chain's
output is its input delayed by the chain's length and inverted for an odd length. The four
asynchronous flops of the reset synchronizers are not on a chain.

Hand-off views
--------------

``make handoff`` builds the views of two databases, each in its own folder:

- ``build/handoff/base``: the signed-off layout of the flow, timed and extracted with the
  installed kit.
- ``build/handoff/eco``: the kit-update ECO's layout, timed and extracted with the updated kit
  (its Liberty, with the banned cells marked ``dont_use``, and its extraction rules with the raised
  capacitance).

Each holds GDS, a LEF abstract, Liberty timing views at the slow and the fast corner (each corner
written in a session of its own, from the SDC without its driving cell), the final netlist, SPEF
at each corner and the SDC of each mode. ``make handoff`` fails unless the two LEF abstracts have
the same outline, pins and obstructions; in run 018 they did (1,613 pins with 1,709 shapes, 40
obstructions on 20 layers).

**Take the ECO's views.** They describe the layout built against the updated kit; the base views
stay for comparison with earlier chip-level timing.

Kit-update ECO
--------------

The ECO changes cells and the wires that reach them, never the outline, the pins, the macros or
the supply grid. Figures of run 018:

====================================  ==========
change                                count
====================================  ==========
banned cells swapped                  1,012
of them kept as swapped               994
cells resized by repair               211
cells moved by legalization           243
cells added (skew and hold buffers)   22
cells removed                         0
nets rerouted                         2,351
====================================  ==========

The swaps: 280 SLVT scan flops to the LVT flop of the same drive, and 732 XOR2x1 and XNOR2x1 to
x2 of the same threshold voltage. Repair later resized 18 of the swapped cells again; they count
among the 211 resized. Timing at the block's pins changes little; slack inside the
block, in ps, from the ECO stage's own timing with the updated kit (both modes give the same
worst hold end):

=====================  ==================  ==================  ==================
figure                 old kit, base       new kit, base       new kit, ECO
=====================  ==================  ==================  ==================
func setup, slow       +6.5                +2.3                +4.2
shift setup, slow      +65.0               +47.4               +47.4
hold, fast             +11.2               +11.3               +3.3
=====================  ==================  ==================  ==================

Sign-off's figures for both databases are in run 017, IR drop included.
