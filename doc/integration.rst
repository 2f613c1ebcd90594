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

The block is handed over as GDS, a LEF abstract, Liberty timing views at the slow and fast
corners, the final netlist, SPEF at each corner and the SDC of each mode, all built by the
Makefile from the final database.
