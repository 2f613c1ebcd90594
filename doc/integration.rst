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
  asserts and releases on that domain's clock. The interface specification (section Resets)
  gives the order of the two releases at power-up, and after power-up the two resets can be
  used alone or together.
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

Host write takes both ``pay_*`` and ``desc_*``. A descriptor can be presented up to 6 cycles
before the last payload beat that it covers leaves ``pay_*``, so host write must hold each
descriptor until that payload is written.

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

``make handoff`` builds the views of six databases, each in its own folder:

- ``build/handoff/base``: the signed-off layout of the flow, timed and extracted with the
  installed kit.
- ``build/handoff/eco``: the kit-update ECO's layout, timed and extracted with the updated kit
  (its Liberty, with the banned cells marked ``dont_use``, and its extraction rules with the raised
  capacitance).
- ``build/handoff/nvme``: the release 1.1 layout, the metal-only ECO on the kit-update layout,
  timed and extracted with the updated kit.
- ``build/handoff/respin``: the release 2.0 layout, timed and extracted with the updated kit.
- ``build/handoff/fast``: the release 3.0 layout, timed and extracted with the updated kit at a
  core period of 640 ps.
- ``build/handoff/rect``: the release 4.3 layout in release 4.0's rectangle, timed and extracted
  as the release 3.0 layout. Release 4.0's, 4.1's and 4.2's views are built by the same target at
  their commits.

Each holds GDS, a LEF abstract, Liberty timing views at the slow and the fast corner (each corner
written in a session of its own, from the SDC without its driving cell), the final netlist, SPEF
at each corner and the SDC of each mode. ``make handoff`` fails unless the ECOs' LEF abstracts have
the same outline, pins and obstructions as the base's; in run 018 the kit-update ECO's did (1,613
pins with 1,709 shapes, 40 obstructions on 20 layers).

**For release 1.1, take the views in** ``build/handoff/nvme``. They describe the layout that
accepts FC-NVMe data frames, built against the updated kit. Its LEF abstract equals the other two,
so the chip floorplan and routing stay as they are; the netlist, Liberty views and SPEF change.
The kit-update ECO's views describe release 1.0 with the updated kit, and the base views stay for
comparison with earlier chip-level timing.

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

Release 1.1
-----------

Release 1.1 accepts FC-NVMe data frames (TYPE 0x28) as aggregation candidates beside FCP ones
(TYPE 0x08), with every other condition unchanged. No port, register or timing budget changes, and
the interface specification gives the rule. The change was taken as a metal-only ECO on the
kit-update layout (run 023):

- Two AND3 inputs in the parser's candidate test, which carried bit 5 of TYPE, were cut from their
  nets and tied high from the free INVx1 of spare cluster 5, about 10 um away.
- Every cell keeps its master and place. Three nets changed: the two that lost a pin, and the new
  16.5 um constant net. Wires and vias changed on M1 to M4 and V1 to V3 only; M5 to M9 and the vias
  from V4 up are those of the kit-update layout, as the sign-off configuration holds them.
- Slack, drop and power stay those of the kit-update layout.

.. figure:: nvme_eco.png

   The rewired area of run 023, drawn by ``make nvme-picture`` from the release 1.1 DEF, with
   wiring on M1 to M4: the new constant net in green, the two nets that lost a pin in yellow, the
   tied AND3 gates in magenta and spare cluster 5 in cyan. The area is 24 x 14 um.

The ``ID`` register reads the same in both releases, so the chip team must record which database a
part was built from: ``build/handoff/eco`` is release 1.0 with the updated kit, and
``build/handoff/nvme`` is release 1.1. Software that installs FC-NVMe exchanges on a release 1.0
part gets every frame of them unplaced, and those exchanges still take ways of the table. Note also
that release 1.1 places a stray frame of the other type that carries an installed exchange's key
in that exchange's buffer, because TYPE is not kept with an exchange.

Spare gates
-----------

The layout keeps clusters of spare gates for metal-only changes. ``flow/spare_cells.tcl`` places
them after global placement, one cluster on every point of a 30 um grid that lies in a row and
more than 4 um from a macro. Every gate input is tied low and every output is left open. There is
no spare flop and no tie-high cell. Both layouts hold the same cells at the same places:

=======================  =====  ===========
master (RVT)             count  per cluster
=======================  =====  ===========
``NAND2x1``              19     1
``NOR2x1``               19     1
``AOI22x1``              19     1
``OAI22x1``              19     1
``INVx1``                19     1
``BUFx2``                19     1
``TIELOx1``              209    11
=======================  =====  ===========

Each cluster was placed with one tie cell (``spare_<n>_tie``). In the routed layout the NAND2, INV
and BUF inputs are still on it, while each input of the NOR2, AOI22 and OAI22 gates has a tie cell
of its own (``spare_<n>_<gate>_<k>``, marked in the DEF as added by timing repair). Every gate and
every tie cell is still free in both layouts, so the kit-update ECO used none of them. The release
1.1 layout uses one: ``spare_5_invx1`` drives the constant net of that change, and the rest stay
free.

The clusters stand in three row bands. A cluster's place is the mean of its cells' centres, about
3 um east of its grid point.

================  ========  ==========================================================
band (y, um)      clusters  x of the clusters (um)
================  ========  ==========================================================
17.2 to 17.5      0 to 4    20.5, 140.6, 170.4, 200.3, 230.4
47.2 to 47.4      5 to 9    20.5, 140.4, 170.7, 200.5, 230.4
77.2 to 77.5      10 to 18  20.5, 50.5, 80.5, 110.4, 140.7, 170.6, 200.6, 230.5, 260.4
above 89.64       none
================  ========  ==========================================================

Of the 39 grid points in rows, 20 were skipped. In the two lower bands the payload-delay macros
(x 29 to 132 um) take three points each and the reorder buffer (x 241 to 267 um) one. In the upper
half of the west arm every grid point falls on a tag or state SRAM or within its 4 um, so that
part of the block has no cluster at all.

We measured the distance from every logic cell (standard cells other than fill, decap, taps and
spare cells) to the nearest cluster, as rectilinear wire from the cell's centre to the cluster's
place. The figures come from ``make spare-inventory`` (then ``make -f Makefile -f
checks/spares.mk spare-inventory``) on commit d19f3b3, which read the flow's and the ECO's routed DEFs as built from the design files of release
1.0 (commit e248ded), with 81,345 and 81,367 placed instances as in runs 016 and 018. The tables
are in ``build/spares/inventory.txt``.

=======================  ===============  ==========
figure                   flow's layout    ECO layout
=======================  ===============  ==========
logic cells              81,004           81,026
within 15 um             39.2%            39.2%
median                   17.3 um          17.3 um
90th percentile          38.6 um          38.6 um
99th percentile          94.1 um          94.1 um
largest                  114.5 um         114.5 um
=======================  ===============  ==========

The farthest cell in both layouts is ``u_lookup.held_key[16]$_DFF_P_`` (SDFHx1) at
(65.53, 176.99) um, at the north edge in the channel between two tag SRAMs. Its nearest cluster is cluster 11 at
(50.53, 77.48) um, 114.5 um of wire away (100.6 um in a straight line). About 2.3% of the logic
(1,869 cells in the flow's layout) lies more than 70 um from a cluster.

**The spare-cell script and the design plan (Room for the kit update) intend a gate within about
15 um of any logic, and that is not what was placed.** Only 39.2% of the logic has a cluster
within 15 um. A full 30 um grid would already leave points 15 um off in each axis, which is
30 um of wire, and the skipped grid points leave the SRAM area of the west arm with none.

For a metal-only change this bounds the wire, because no cell can move. A gate taken from the
nearest cluster can be up to 114.5 um from the logic it joins, and every input and output
connected to it needs that much wire, plus the router's detours around the macros. Logic in the
upper half of the west arm takes its gates from the band at y = 77 um, up to 100 um south of it, so
a change there must be timed with wire of that length on each connection to a spare gate.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function on the updated kit alone, with every macro
clock gated by its access (the design plan, sections Release 2.0). Port behaviour stays as it is:
every output carries release 1.1's value in every cycle, and the interface specification gives
no new rule. The layout of run 026 is built by ``make respin`` into ``build/respin``.

**Release 2.0 is commit 179ae5e.** ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
it gave SIGNOFF PASS at all four levels, with every figure equal to its record, the own checks, the
netlist simulations and the FC-NVMe runs passing (run 028). One goal of the release is not met: the
first global route of the respin leaves 2 tracks of overflow on M6 next to the pins of an
east-facing payload-delay slice (runs 026 and 029); the stage's later routes clear them, and
detailed routing ends with no violation. Nothing of it reaches the views.

What the chip floorplan sees does not change. The outline, the pins with their shapes, layers and
places, and the pin order are release 1.0's, which the level's sign-off configuration holds to
release 1.0's layout. ``make handoff`` fails unless the respin's LEF abstract equals the base's.
On the layout of run 026, ``make handoff-respin`` passed its 21 items and the comparison found the
two abstracts equal (268.92 x 179.28 um, 1,613 pins with 1,709 shapes, 40 obstructions on 20
layers). The port budgets and the supply grid are unchanged.

What changes is inside the views:

- The netlist, Liberty views, SPEF and SDC are new. The Liberty views are written from the updated
  kit's Liberty at the slow and the fast corner, the SPEF with its extraction rules, and the SDC
  from the respin flow's own constraints, whose port budgets were resolved on the respin's clock
  tree.
- Workload power at TT is 122.20 mW (``power_mw`` of the sign-off record, run 027), against
  193.52 mW for release 1.1 (run 024). Setup slack is +9.5 ps at SS and hold slack +14.9 ps at FF,
  against +10.1 ps and +4.2 ps for release 1.1.
- Every one of the 28 macro clock pins is driven by an ``lro_clock_gate`` that its own access
  enables, so a macro is clocked only in the cycles in which it is read or written. ``scan_en``
  opens every gate, so in shift the macros are clocked on every edge as in release 1.x. No clock
  port or clock constraint changes.

The clock tree balances the gated macro clock pins with the registers that launch into them and
capture from them. ``make respin-macro-skew`` on the layout of run 026 gave the differences below
(macro clock pin arrival less register clock pin arrival, latest rising at SS and earliest at FF,
in ps). Every difference lies within 13.8 ps, where release 1.0's ungated macros lay within
16.2 ps (``make macro-skew-flow``, in the checks notes).

===============  =====  =======  =====  ==========  ========  =======  ========  =======
group            clock  side     pairs  macro pin   SS worst  SS mean  FF worst  FF mean
===============  =====  =======  =====  ==========  ========  =======  ========  =======
payload delay    wclk   launch   576    314.3       -13.4     -4.7     -12.9     -7.4
payload delay    rclk   launch   56     316.3       -12.3     -4.9     -8.4      -3.8
payload delay    rclk   capture  512    316.3       -12.3     -0.3     -10.1     -3.3
tag              clk    launch   660    318.7       -10.1     0.9      -8.6      -0.7
tag              clk    capture  256    318.7       8.3       2.3      5.7       2.3
state            clk    launch   648    318.0       -13.8     -0.1     -9.4      -1.3
state            clk    capture  512    318.0       11.3      1.5      8.9       2.5
reorder buffer   wclk   launch   146    312.7       -9.9      -5.7     -9.0      -2.0
reorder buffer   rclk   launch   34     314.7       -4.4      -2.9     -6.3      -5.8
reorder buffer   rclk   capture  256    314.7       -5.8      -2.8     -7.9      -4.6
===============  =====  =======  =====  ==========  ========  =======  ========  =======

The macro pin column is the mean SS arrival at the group's clock pins. The checks notes describe
how the pairs are found.

Test changes with the spare flops. Chains 0 to 14 now hold 1,200 flops each, the 58 spare flops
among them (1,197 in release 1.x, and 1,184 on one chain), and chain 15 keeps its 70. Every chain
length is even, so no chain output is inverted. The chain record of the layout (``scan_chains.txt``
in ``build/respin/flow/results/asap7/caprera_lro/base``) gives the order, and test patterns must
be made from it. ``make netlist-sims-respin`` on the netlist of run 026 traced all 18,070 scan
flops on their chains, shifted every chain through its recorded length with none inverting, passed
the four-state runs ``resets``, ``nvme`` and ``workload``, and found the 58 spare flops in both the
netlist and the record.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin places spare clusters over the whole core, the arms and the macro channels included
(the design plan, section Release 2.0: floorplan). Each cluster holds one each of ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``INVx1``, ``BUFx2``, ``TIEHIx1`` and ``SDFHx1`` (all RVT),
with its gate inputs and the flop's ``D`` on tie-low cells of its own. A gate is named
``spare_<n>_<kind>`` (``spare_12_nand2x1``). The spare flop is a scan flop on a chain with its
clock from the tree, so a metal ECO that takes it rewires only ``D`` and ``Q`` and the block stays
fully scanned. Figures of ``make respin-spare-inventory`` on the layout of run 026:

=====================================  ==================================================
figure                                 release 2.0
=====================================  ==================================================
clusters                               58, each with all nine kinds
tie-low cells                          696, 12 a cluster
free gates and flops                   all
logic cells                            84,201
within 15 um                           74.3%
median                                 11.5 um
90th / 99th percentile                 18.5 um / 22.8 um
largest                                24.9 um (bound 30 um)
spare flops on chains                  58 on 11 of the 15 ``clk`` chains
clock depth of a spare flop            7 to 9 buffers from ``clk``
=====================================  ==================================================

Each cluster's own ``TIELOx1`` still holds the NAND2, INV and BUF inputs. Timing repair gave each
input of the NOR2, AOI22 and OAI22 gates and the flop's ``D`` a tie cell of its own
(``spare_<n>_<gate>_<k>``, marked in the DEF as added by timing repair), as in release 1.0. No
spare cell is used in the layout of run 026.

Distances are rectilinear wire from a cell's centre to the mean of its cluster's cells, as for
release 1.0 above, where the largest was 114.5 um. The farthest cell is
``u_session.g_entry[21].tag[15]$_DFF_P_`` at (226.56, 27.13) um, 24.9 um from cluster 45. The
tables, each cluster's place and each spare flop's chain, position, tie and clock leaf are in
``build/checks-respin/spares.txt``.

Views to take
~~~~~~~~~~~~~

**For release 2.0, take the views in** ``build/handoff/respin``, which ``make handoff`` writes from
the closing ECO's database in ``build/respin``. The folder keeps the name of the layout that its
views came from (``work/source.txt``), and must name ``build/respin``. ``ID`` reads the same in all
three releases, so the chip team must record which database a part was built from:
``build/handoff/nvme`` is release 1.1 and ``build/handoff/respin`` release 2.0.

Release 3.0
-----------

Release 3.0 is a faster speed grade of release 2.0: the same function, cycle for cycle, closed at a
core period of 640 ps (1.5625 GHz, ten times the 156.25 MHz reference) at the same slow corner and
with the same uncertainties (the design plan, section Release 3.0: a faster speed grade). The line
rate, the cycle counts and every output's value in every cycle stay as in release 2.0, and the
interface specification gives no new rule. The layout of run 031 is built by ``make fast`` into
``build/fast``.

**Release 3.0 is commit 52cd41a.** ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
it gave SIGNOFF PASS at all five levels, with every figure equal to its record, the own checks, the
netlist simulations and the FC-NVMe runs passing (run 034).

What the chip floorplan sees does not change. The outline, the pins with their shapes, layers and
places, and the pin order are release 2.0's, which the level's sign-off configuration holds to
release 2.0's layout, and ``make handoff`` fails unless the fast LEF abstract equals the base's.
The supply grid, the bumps and the spare clusters are release 2.0's.

What changes for the chip team:

- The core clock runs at 640 ps, with 21 ps of setup and 8 ps of hold uncertainty as before. The
  neighbours on ``clk`` keep their shares of the period, so the budgets outside the block become
  289 ps for ``rx_*`` (45.1%), 352 ps for ``xi_*`` (54.9%), 257 ps for ``pay_*`` (40.1%) and 320 ps
  for ``desc_*`` (50.0%). The register port keeps 2.0 ns each way at 200 MHz, and crossings between
  ``clk`` and ``reg_clk`` are bounded to 640 ps. Scan shift stays at 100 MHz.
- The timing views and SDC of each mode are written at 640 ps. The netlist, Liberty views and SPEF
  are new, since every cell and wire inside moved.
- Sign-off at 640 ps gives setup +14.4 ps at SS and hold +10.5 ps at FF, against the goal of 7 ps
  (run 032). Release 2.0 had +9.5 ps and +14.9 ps at 711 ps.
- Workload power at TT is 134.78 mW, against 122.20 mW for release 2.0 at 711 ps and the goal of
  at most 140 mW. The macros' fixed power scales with the clock, 64.5 mW for the 18 at 640 ps.
  IR drop is 1.72% on VDD and 1.13% on VSS.

The fast masks also serve the 711 ps grade. Timed with release 2.0's constraints, at 711 ps with the
absolute budgets, the layout keeps +42.4 ps of setup at SS and +11.0 ps of hold at FF in both modes
(run 033, from the closing ECO's extraction). A part of release 3.0 can therefore run at the
standard grade, with about 121 mW of workload power by the estimate in that run. Its hold at FF is
4.4 ps thinner than release 2.0's.

``make fast-macro-skew`` on the layout of run 031 gave these differences (macro clock pin less
register clock pin, latest rising at SS and earliest at FF, in ps). They lie within 22.8 ps,
against 13.8 ps in release 2.0, and every macro path keeps its slack at sign-off.

===============  =====  =======  =====  ==========  ========  =======  ========  =======
group            clock  side     pairs  macro pin   SS worst  SS mean  FF worst  FF mean
===============  =====  =======  =====  ==========  ========  =======  ========  =======
payload delay    wclk   launch   576    290.0       22.1      9.8      -9.2      -4.7
payload delay    rclk   launch   56     291.1       22.5      11.9     -6.3      -1.3
payload delay    rclk   capture  512    291.1       17.3      9.2      5.3       -1.0
tag              clk    launch   660    288.9       18.6      4.6      -10.7     -0.4
tag              clk    capture  256    288.9       16.0      5.4      12.8      6.8
state            clk    launch   648    291.7       22.8      5.7      10.1      1.4
state            clk    capture  512    291.7       20.0      8.7      16.1      8.3
reorder buffer   wclk   launch   146    287.6       9.2       0.7      4.5       -0.3
reorder buffer   rclk   launch   34     286.8       7.5       3.3      -3.8      -2.3
reorder buffer   rclk   capture  256    286.8       -7.9      -1.0     -6.7      -4.1
===============  =====  =======  =====  ==========  ========  =======  ========  =======

Test is as in release 2.0: 16 chains, chains 0 to 14 with 1,200 flops each and the 58 spare flops
among them, chain 15 with 70. The spare clusters keep every logic cell within 25.2 um of one
(``output1613``, against the bound of 30 um). ``make netlist-sims-fast`` traced every chain of the
netlist of run 031 and passed the four-state ``resets``, ``nvme`` and ``workload`` runs at 640 ps,
and ``make fast-directed`` passed the directed and FC-NVMe runs on its RTL and netlist.

One goal is not met. The first global route leaves 6 tracks of overflow on six gcell edges, five on
M6 in the band across the middle of the lower arm and one on M4 at a payload-delay macro (run
031). The stage's later routes clear them, and detailed routing ends with no violation.

Views to take
~~~~~~~~~~~~~

**For release 3.0, take the views in** ``build/handoff/fast``, which ``make handoff`` writes from
the closing ECO's database in ``build/fast``, every session with the core period of 640 ps. Its
SDCs give ``clk`` at 640 ps with the budgets above and the crossings and resets bounded to 640 ps,
and the folder's check fails an SDC at any other period. On the layout of run 031 every one of the
five databases passed its 21 items and the fast abstract equalled the base's (268.92 x 179.28 um,
1,613 pins with 1,709 shapes, 40 obstructions on 20 layers). ``ID`` reads the same in every
release, so the chip team must record which database a part was built from:
``build/handoff/respin`` is release 2.0 and ``build/handoff/fast`` release 3.0.

Release 4.0
-----------

Release 4.0 is release 3.0 laid out again in a plain rectangle, for the adapter's next die, where
the block sits between the MAC above it and host write below it (the design plan, section Release
4.0: a derivative in a rectangular outline). It is built by ``make rect`` into ``build/rect`` from
release 3.0's sources, byte for byte, at the core period of 640 ps.

What stays as release 3.0 has it:

- The function, cycle for cycle, with the same latencies and rates. The interface specification
  gives no new rule.
- The ports: 32 signal ports with the same names, directions and bus widths (1,611 signal pins),
  and the supplies VDD and VSS.
- The core period of 640 ps, the register port at 200 MHz and the crossings between ``clk`` and
  ``reg_clk`` bounded to 640 ps.
- The budgets outside the block: 289 ps for ``rx_*``, 352 ps for ``xi_*``, 257 ps for ``pay_*``,
  320 ps for ``desc_*`` and 2.0 ns each way for ``reg_*``, counted from the mean clock arrival at
  the registers as before.

What changes for the chip team is the outline, the pins and their order, the abstract and every
timing view.

Outline and pins of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 268.92 x 134.73 um (36,232 um2), the L's width and a height of 499 rows
of 0.27 um (run 036). The die in the DEF and LEF is that rectangle, with no notch, and rows start
2.16 um inside it. Each port group keeps to one edge, and the edges are the contract. The order of
the groups along an edge is the layout's and may move in a later layout.

We read the spans below from ``build/handoff/rect/work/plan.txt``, which ``make handoff-rect``
writes from the abstract of the layout in ``build/rect``, and they equal the pins of
``build/rect/final.def``. They are the centres of the outermost pins of each group along its edge.

These spans are those of the layout of record of run 038, built again from the committed files
by ``make rect`` and ``make handoff-rect`` on a machine with an empty build folder, which gave the
same pins to the nanometre.

=========================================  =====  ========================
group                                      edge   pin centres (um)
=========================================  =====  ========================
``xi_*``                                   north  x 21.26 to 108.49
``clk``                                    north  x = 133.45
``rst_n``                                  north  x = 135.47
``rx_*``                                   north  x 138.51 to 264.85
``desc_*``                                 south  x 12.78 to 40.85
``pay_*``                                  south  x 138.51 to 260.17
``reg_*``, ``reg_clk``, ``reg_rst_n``      east   y 4.04 to 130.70
``scan_*``                                 west   y 4.04 to 42.64
=========================================  =====  ========================

``clk`` and ``rst_n`` must stand within 26.89 um (10% of the die width) of the middle of the north
edge at x = 134.46 um, so that the clock root and the reset tree start near the core centre. The pins on the north and
south edges are on M5 and M7, those on the east and west edges on M4 and M6, and the supply pins on
M9.

Views of release 4.0
~~~~~~~~~~~~~~~~~~~~

The abstract is new. Its outline and pins are the rectangle's, so ``make handoff`` does not compare
it with release 1.0's as it does for the earlier levels. ``make handoff-rect`` holds it instead to
the port list of release 3.0's abstract (names, directions and bus widths), every pin group to its
edge in the table above, and its outline to the rectangle of the level's ``DIE_AREA``, with at least
one obstruction layer covering all of it. Its obstructions cover the whole rectangle on M1 to M9
and the six threshold-voltage layers. Release 3.0's abstract also blocked ``nwell``, ``pwell``,
``Gate``, ``Active`` and ``Pad``, because the L's notch carried an obstruction on every layer of
the kit, and those layers are not in the rectangle's abstract.

The Liberty views and SPEF are written anew from the new layout. The port arcs and the clock
latency move with the new clock tree and wires, so release 3.0's views must not be used for release
4.0. The budgets stay and the views are new. The netlist and GDS are new as well, and the SDC of
each mode gives ``clk`` at 640 ps with the budgets above, resolved on the new clock tree.

On the layout of run 038, ``make handoff-fast handoff-rect HANDOFF_THREADS=2`` passed its 21
items and the plan check its 14 (``build/handoff/rect/work/check.txt`` and ``plan.txt``). Some of
the lines:

.. code-block:: text

   PASS lef pins: 1611 signal pins and VDD, VSS, as the netlist
   PASS sdc caprera_lro_func.sdc: func mode, clocks clk, reg_clk, scan_en and scan_mode at 0, core period 640 ps in 3 delay bounds
   HANDOFF PASS: 21 of 21 items passed
   PASS ports: 1613 pins in 34 ports, the names of fast/caprera_lro.lef
   PASS outline: SIZE 268.92 BY 134.73 at the origin, the rectangle of DIE_AREA 0 0 268.92 134.73
   PASS pins clk: 1 of 1 on the north edge within 26.89 um of x = 134.46, at x = 133.452 um
   PLAN PASS: 14 of 14 items passed

The run wrote release 3.0's abstract first, in ``build/handoff/fast``, from release 3.0's layout
built in the same folder. Checked against the rectangle's plan in an earlier run, that abstract
failed 8 of the 14 items (the outline, its cover and the ``xi_*``, ``clk``, ``rst_n``, ``rx_*``,
``reg_*`` and ``scan_*`` edges).

=====================================  ======================  ======================
abstract                               release 3.0             release 4.0
=====================================  ======================  ======================
size (um)                              268.92 x 179.28         268.92 x 134.73
pins                                   1,613                   1,613
pin shapes                             1,709                   1,709
obstructions                           40 on 20 layers         15 on 15 layers
=====================================  ======================  ======================

Release 4.0's sign-off record (run 038) gives, on the workload at TT, 134.20 mW (release 3.0:
134.78 mW), static IR drop of 2.09% on VDD and 1.38% on VSS, setup +9.2 ps and hold +10.0 ps at
640 ps, and the workload figures of release 3.0 (1000, 500, 1000, 16 and 12). The supply bumps are
12 VDD and 15 VSS pads on a 50 um grid, generated from the rectangle's straps. The sign-off command
cannot judge the level's goals on the width and height, which name figures that it does not measure,
so the level stands SIGNOFF OPEN with those two items; the project's floorplan check judges them
(268.92 and 134.73 um). The whole ``make handoff`` with all six databases was not run for these
notes.

Release 4.0 is commit 55e3c9e. Its release run (run 040) passed every check of the level but the
sign-off's goals on width and height, which name figures that the command does not measure; the
other five levels passed with every figure equal to its record.

**For release 4.0, take the views that** ``make handoff-rect`` **writes at commit 55e3c9e.**
``ID`` reads the same in every release, so the chip team must record which database a part was
built from: ``build/handoff/fast`` is release 3.0, and ``build/handoff/rect`` is release 4.3 at
this commit, release 4.2 at commit b6851ce, release 4.1 at commit f933e22 and release 4.0 at
commit 55e3c9e.

Release 4.1
-----------

Release 4.1 is release 4.0 with the install close of the session table mended (the interface
specification, sections Install link, Sessions and Order). It is built by ``make rect`` into
``build/rect`` from release 3.0's sources with the session patch on top, with release 4.0's flow,
outline, pin plan, macro plan, power grid and bumps. Releases 1.0 to 4.0 keep the fault: an install
close there can wait without bound while frames hand descriptors over.

What changes for the exchange manager and host write:

- A session of a replaced install is never extended, and every descriptor of an install of a way
  and set leaves ahead of those of a later install of it.
- An install close acts within 200 cycles of cycle ``w`` + 3, and every descriptor of an entry's old
  contents reaches the ordering unit within 208 cycles of cycle ``a``. The manager gives the old
  buffer to another exchange 224 cycles after ``a``, where release 4.0 allowed 64.
- Ties of ordering time are taken in the order of hand-over, which moves a timeout or install close
  against the descriptors of frames at equal ordering times only.

What stays: the ports, cycle counts, latencies and rates, the budgets, the outline of
268.92 x 134.73 um and the pin groups on their edges. The pins are placed anew within their
groups, so their centres moved by up to 3 um:

=========================================  =====  ========================
group                                      edge   pin centres (um)
=========================================  =====  ========================
``xi_*``                                   north  x 21.42 to 108.30
``clk``                                    north  x = 133.45
``rst_n``                                  north  x = 135.47
``rx_*``                                   north  x 138.51 to 264.85
``desc_*``                                 south  x 12.82 to 37.84
``pay_*``                                  south  x 138.51 to 259.73
``reg_*``, ``reg_clk``, ``reg_rst_n``      east   y 4.04 to 130.70
``scan_*``                                 west   y 4.75 to 42.64
=========================================  =====  ========================

Release 4.1's sign-off (run 041) gives setup +8.5 ps and hold +10.1 ps at 640 ps, 135.57 mW on
the workload at TT, static IR drop of 2.09% on VDD and 1.41% on VSS, 62.7% utilization and the
workload figures of release 3.0 (1000, 500, 1000, 16 and 12). ``make handoff-rect`` writes its
views and passes its 21 items and the plan check's 14.

Release 4.1 is commit f933e22. Its release run (run 042) passed all six levels with every figure
equal to its record.

**For release 4.1, take the views that** ``make handoff-rect`` **writes at commit f933e22.**

Release 4.2
-----------

Release 4.2 is release 4.1 with the companion close of the session table (the interface
specification, sections Install link, Sessions and Order). It is built by ``make rect`` into
``build/rect`` from release 3.0's sources with the session patch on top, with release 4.1's flow,
outline, macro plan, power grid, bumps and pins. Release 4.1 keeps its fault: when an exchange
moves to another way of its set while a replaced session waits at the new way, its session at
the old way can leave after the descriptors of its later frames. Releases 1.0 to 4.0 keep the
install close fault of release 4.0.

What changes for the exchange manager and host write:

- The descriptors of an exchange leave in frame order whatever ways its frames were placed
  with, so moving an exchange to another way of its set by a second install, or by a remove and
  an install, needs no wait on the manager's side.
- A frame of at most three beats that closes its session at E while it closes its key's
  session at another way gives its descriptor as a held close, which acts as an install close
  does. Under load that descriptor can leave more than 22 cycles after the frame's last beat,
  within 4 x NUM_SESSIONS + 8 cycles of its E + 2.

What stays: the ports, cycle counts, latencies and rates, the install close bound and the 224
cycles after which an old buffer may be given away, the budgets, the outline of 268.92 x 134.73
um, and every pin. The pins have release 4.1's layers and boxes exactly (``rect/config.mk`` keeps
them), so the chip's routes to the block stay as they are.

Release 4.2's sign-off (run 044) gives setup +13.2 ps and hold +11.3 ps at 640 ps, 134.96 mW on
the workload at TT, static IR drop of 2.09% on VDD and 1.38% on VSS, and the workload figures of
release 3.0 (1000, 500, 1000, 16 and 12). Utilization is 64.3%, over the floorplan check's band
of 63 +/- 1 (listed open). ``make handoff-rect`` writes its views and passes its 21 items and the plan
check's 14, and ``flow/handoff_compare.py`` finds its LEF abstract equal to release 4.1's (1,613
pins with 1,709 shapes and 15 obstructions), built at commit f933e22.

Release 4.2's views are built by ``make handoff-rect`` at commit b6851ce.

Release 4.3
-----------

Release 4.3 is release 4.2 with the held close mended (the interface specification, section
Sessions, states the rule unchanged). A session with a held close is never continued from its
frame's E on, so a frame whose S1 falls in the cycle after that E breaks the session, and the
break carries the held reason and the CRC error and overrun flags. Release 4.2 keeps the fault:
such a frame continues the session, whose descriptor then covers both frames with reason
``size`` and loses the first frame's CRC error or End_Sequence. Releases before 4.2 have no held
close.

It is built by ``make rect`` into ``build/rect`` with release 4.2's flow, outline, macro plan,
power grid, bumps and pins, and one change of the flow: the scan chains are stitched again by
clock leaf after the clock tree, before hold repair (``rect/scan_reorder.tcl``). What changes for
the chip:

- The order of the flops on each chain is new. Each of the 16 chains keeps its ports and its
  length (1,217 flops on chains 0 to 13, 1,206 on chain 14, 70 on chain 15 on ``reg_clk``),
  and the test program takes the order from ``build/rect/flow/results/asap7/caprera_lro/base/scan_chains.txt``.
  Chains 0 to 13 invert from ``scan_in`` to ``scan_out`` and chains 14 and 15 do not.
- The hold buffers fell from 13,019 to 4,917 and the placed instances from 85,286 to 78,163.

What stays: the ports, cycle counts, latencies and rates, the install and held close bounds, the
budgets, the outline of 268.92 x 134.73 um and every pin, with release 4.1's layers and boxes.

Release 4.3's sign-off (run 046) gives setup +16.3 ps and hold +10.1 ps at 640 ps, 136.83 mW on
the workload at TT, static IR drop of 2.11% on VDD and 1.43% on VSS, 62.6% utilization and the
workload figures of release 3.0 (1000, 500, 1000, 16 and 12). ``make handoff-rect`` writes its
views and passes its 21 items and the plan check's 14, and ``flow/handoff_compare.py`` finds its LEF abstract equal to release
4.1's.

**For release 4.3, take the views in** ``build/handoff/rect``.
