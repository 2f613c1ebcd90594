Caprera-LRO design plan
=======================

Caprera-LRO is the FCoE receive aggregation engine of a dual-port 400GbE converged
network adapter. One engine sits behind each port's MAC. It takes every received frame
on a 512-bit stream, one beat per cycle, passes every beat to host write exactly 16
cycles later, places the payload of FCP data frames of installed exchanges at host
addresses, and folds in-order frames of one exchange into one placement descriptor. The
host then sees one completion per burst instead of one per frame.

The block is one flat level on ASAP7, top module ``caprera_lro``, clocked at 711 ps. What
is seen at its ports and registers is given in the interface specification. This
document describes how the block is built.

Rate and clock
--------------

A minimum FCoE frame of 65 bytes takes two beats. At 400 Gb/s with 20 bytes of preamble
and gap per frame, such frames arrive at 588 Mframe/s, which needs 1.18 GHz of beats.
Nine times the 156.25 MHz reference gives 1.40625 GHz (711 ps), the next clock above
that. So frame starts are at least two cycles apart, and the pipeline below is built
around an initiation interval of two cycles per frame.

Units
-----

=================  =================  ============================================================
unit               module             work
=================  =================  ============================================================
header parser      ``lro_parse``      input register, frame position, field extraction, classification, lengths
CRC checker        ``lro_crc``        FC CRC-32 over the FC header and data field, one 64-byte beat a cycle
exchange lookup    ``lro_lookup``     set hash, 4-way read of tag and state SRAMs, hit, placement, install link, table clear
session table      ``lro_session``    ``NUM_SESSIONS`` entries in flops, per-entry compare and decision, aging
flush and order    ``lro_order``      close ordering, reorder buffer, descriptor link
register port      ``lro_regs``       request/acknowledge front end on ``reg_clk``, configuration and counters
payload delay      ``lro_paydelay``   16-cycle delay of every beat through eight macros, TKEEP and TUSER of placed beats
=================  =================  ============================================================

Memories, clock gates and synchronizers are reached only through the wrappers
``lro_sram_1p``, ``lro_sram_2p``, ``lro_clock_gate``, ``lro_sync`` and ``lro_reset_sync``.
Types that cross units are in ``lro_pkg``.

Pipeline
--------

Cycle numbers count from the beat's edge on ``rx_*`` (cycle 0). A header beat goes
through:

=====  ==================================================================
cycle  work
=====  ==================================================================
1      input register
2      header fields, classification, CRC first stage
3      hash to set, SRAM address
4      tag and state read (218 ps clock to output)
5      SRAM output register, way compare, hit, 4:1 select of the state word
6      placement address and bound in carry-save form, session match (S1)
7      session decision and write (S2), placement resolved
16     the beat leaves on ``pay_*``
=====  ==================================================================

The last beat of a frame gives the frame length at cycle 2 and the CRC verdict at cycle 5.
Each frame has one frame-end event E = max(S2, last beat + 5) that carries its length,
CRC verdict, End_Sequence and the size check. The next frame's S1 always comes after E,
because frame starts are at least two cycles apart, so at most one placed frame is
between S1 and E at any time.

The session loop is the critical structure. A 40:1 select with a check behind it does not
fit one cycle, so every entry compares the frame itself in S1 and registers a match bit
and a continues bit. In S2 each entry decides its own write with its own byte-count
adder. The 40:1 select is used only to build descriptors, outside the loop.

Placement is by relative offset. Cycle 6 forms base + ro - resume and the window bounds
as three-operand carry-save sums, and cycle 7 resolves them. The payload delay applies
the window to each beat when it leaves.

CRC
---

The CRC runs from the first FC header byte to the last byte of the CRC field, and the
result is compared with the CRC-32 residue, so no extraction of the CRC field is needed.
The preset is applied by complementing the first four covered bytes, bytes after the
end are zeroed, and the zero bytes that this appends are removed afterwards by
multiplying with the inverse of x^8k in binary-weighted stages over the cycles up to
the verdict at last beat + 5.

Memories
--------

=============  =======================  =====  ===============================================
memory         macro                    count  use
=============  =======================  =====  ===============================================
tag            ``fakeram_256x64``       4      one per way: valid, generation (7) and key (56)
state          ``fakeram_256x128``      4      one per way: buffer address (64), remaining length (32), resume offset (32)
payload delay  ``fakeregfile_64x64``    8      64 x 512 ring, written at cycle 1 and read for cycle 16
reorder        ``fakeregfile_128x64``   2      128 slots of 128-bit descriptors
=============  =======================  =====  ===============================================

The kit's simulation models of these macros are not usable: the two-port ones have the
wrong ports, and the single-port ones OR a write into the old word, so a valid bit could
never be cleared. The project has its own models with a plain write. The macros have a
typical timing view only, so timing applies a 10% derate to them.

Sessions and ordering
---------------------

An entry holds the key, the exchange's way, set and install generation, the expected
relative offset, SEQ_ID, expected SEQ_CNT, byte count, frame count, the host address of
its first byte, the first frame's tag, an idle counter and a lock bit. The lock is set at
S1 by the frame that matches or allocates the entry and cleared at that frame's E.
Aging and install closes of a locked entry wait until E.

Every aging or install close is registered one cycle before it acts, S1 ignores an entry
whose close is acting, and a lock set in between defers the close. At most one such close
acts per cycle, and only in a cycle in which no frame hands a descriptor over. At equal
ordering times it goes ahead of the closes of frames, so nothing else holds it back.

Closes are found at different depths: a break at S2, a frame end at E, a timeout when it
acts. Each is delayed in flops to a common point and written in order into the reorder
buffer. Frame events are ordered by their beat plus seven cycles, and timeouts and
install closes by the cycle in which they change the table, so that a timeout that a
later frame of the same exchange finds already done is also described first.

Install generation and way are part of the session compare, an install close is
registered two cycles after the SRAM write, and a session with a registered install close
is never continued. A placed frame compares its way and set with every entry at S1 and
takes first the session of its own way and set, so that a frame of a later install breaks
the replaced session at S2 before any descriptor of its own leaves, also when it bypasses
the table. The entries compare their way and set on one bus, which carries the install
close's in its cycle and the frame's otherwise, because a write never meets a lookup.
Together these keep every descriptor within one install and one host buffer, including a
session that a lookup from before the write opens after the write, and the descriptors of
each way and set in install order.

An exchange that moves to another way of its set, by a second install or by a remove and
an install, can leave a session at the old way while its frames meet a replaced session at
the new one. The frame then needs two closes ahead of its own descriptors. It breaks the
replaced session at S2 and closes the session of its key at the old way at S2 + 1 (the
companion close). A frame of four or more beats has its E later than S2, so its own close
follows at E + 1 as usual. A shorter frame has its E at S2, and its own close would meet the
companion close in S2 + 1, while the next frame may start two cycles later and hand over at
S2 + 2. So a close at E of such a frame is held back as a pending close with its reason (the
held close), which acts as an install close does. The old-way session is reserved from S1 so
that no timeout or install close takes it first, and a lookup in S2 + 1 skips it. Each entry
keeps the CRC error, overrun and End_Sequence bits of a held close, three flops. A third
hand-over cycle would have needed a queue in front of the reorder buffer that grows by one
descriptor with each such frame in a run of fully used cycles, about NUM_SESSIONS / 3
records deep. Holding the close of a long frame instead would have let an install close
registered during that frame wait 4 x NUM_SESSIONS + 8 cycles from its E, past the 208
cycles after ``a`` that the interface specification gives for an entry's old contents. For a
frame of at most three beats E comes at most 6 cycles after that install's ``a``, so its
close still acts within the 208 cycles.

A waiting install close is bounded as follows. Take the frames in turn, each from its S2
to the cycle before the next frame's S2 (a span of at least two cycles). A frame hands over
at most three descriptors, all within its own span, and one more cycle of the span can go
without a close when the frame at its S1 continues the entry chosen to close. In every
other cycle a timeout or install close acts. Each span lowers the number of open sessions
by at least one, and by two where three of its cycles go without a close:

- a frame that hands three descriptors over (a break, a companion close and a close at E) has
  a span of at least four cycles and lowers the open sessions by two;
- a frame that hands two descriptors over breaks a session and closes one at E, breaks a
  session and makes a companion close, or closes the replaced session as a bypassing frame;
- a frame that hands one over opens a session only when it also closes one, and a close
  acts in the cycle left over, unless the frame continued the chosen entry and closed it
  at E;
- a frame that hands none over leaves two cycles with a close in one at least, and in both
  when it opens a session.

So while the close waits the spans lower the open sessions by at most NUM_SESSIONS - 1 in
all, with at most two cycles without a close for each session taken away, and the closes that
act before it close at most the NUM_SESSIONS - 1 other sessions open at the start and one
opened in each span. That gives 4 x NUM_SESSIONS
cycles, and 8 more for the pipeline. Each contract violator adds one cycle of hand-over.
A held close is a close of one of these sessions, so the same count bounds its wait from
E + 2, and it bounds install and timeout closes with held closes among them.

Clocks, resets and modes
------------------------

=============  ===========  ===========================  ======================================
clock          port         period                       domain
=============  ===========  ===========================  ======================================
core           ``clk``      711 ps (SS, 0.63 V, 100 C)   everything but the register front end
register port  ``reg_clk``  5 ns, asynchronous           ``lro_regs`` front end
=============  ===========  ===========================  ======================================

Uncertainty is 21 ps for setup and 8 ps for hold on every clock, and OCV is 5%. Hold is
also checked at FF.

Each domain has its own reset (``rst_n``, ``reg_rst_n``). ``lro_reset_sync`` asserts
asynchronously on its first two flops, and two more flops without asynchronous clear
follow them. So the reset reaches the synchronous-reset logic on a clock edge both when it
asserts and when it releases, and never inside a setup window. All other flops use
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset.

The register front end crosses into the core with a four-phase request/acknowledge. The
request and acknowledge pass two-flop synchronizers, and the address, write data and read
data are held stable while the handshake is up. Configuration and counters live in the
core domain.

Modes are ``func`` and ``shift``. Scan is full, with mux-D scan flops in 16 chains, none
crossing a clock domain, shifted at 100 MHz on both clocks. ``scan_en`` drives the test
enable of every clock gate, and ``scan_mode`` bypasses both reset synchronizers. The
asynchronous stages of the reset synchronizers are not scanned, and no chain ends on a
synchronizer's first stage. The chains are stitched by location after global placement, and in
the rectangle from release 4.3 on again by clock leaf after the clock tree, so that hold repair
leaves most shift paths alone.

Size
----

``NUM_SESSIONS`` sets the area. An entry is about 240 flops and 400 cells of compare,
adder and write logic. The count is set from the first synthesis, within the accepted
range of 8 to 48, to come nearest 85,000 placed instances (no fill, tap or decap).

Floorplan
---------

The outline is a 3:2 rectangle of width W and height H that loses its north-east quarter
(x > W/2, y > H/2) to the PCIe DMA engine. The first estimate was W = 267 um and
H = 178 um, from about 13,000 um2 of cells at 63% of the free area, 10,861 um2 of macros
and about 4,300 um2 of 2 um halos. H/2 must hold a state SRAM (84 um) with its halos.

The outline was then derived from the placed netlist at 48 sessions:

- Cells after the clock tree and routing take 12,600 to 13,100 um2, so 63% needs about
  20,200 um2 of free rows.
- The macros sit flush with the core's edges and back to back, so their 2 um halos take only
  about 2,500 um2, and the core needs about 33,500 um2.
- The L core is (W - 2m)(H/2 - 2m) + (W/2 - 2m)(H/2) with W = 1.5 H and a margin m of
  2.16 um (8 rows). H/2 must be whole rows and W/2 whole sites, so H moves in steps of
  1.08 um.
- H = 178.20 um gave W = 267.30 um and 64.4% utilization on the signed-off layout of run 013,
  1.4 points over the target.
- One step up, H = 179.28 um gives W = 268.92 um, a core of 34,241 um2 and 20,863 um2 of rows
  outside the macros and halos. The layout of run 016 placed 13,049 um2 of cells there, 62.5%.
  H/2 = 89.64 um holds a state SRAM and both halos.

========================  ===============================
figure                    value
========================  ===============================
W x H                     268.92 x 179.28 um
notch corner              (134.46, 89.64) um
die bounding box          48,212 um2 (``die_area_um2``)
core                      34,241 um2
macros and halos          13,379 um2
========================  ===============================

The RTL has been frozen since commit 2469cce, taken at the smaller outline. The step up changed
no RTL. A later RTL change needs a reason from a report, a review finding or a failing test.

==================================  ==================================================================
region                              contents
==================================  ==================================================================
west edge, lower half               ``rx_*`` pins, parser and CRC beside them
west edge, upper half               ``xi_*`` pins; tag and state SRAMs in the west arm above the parser
where the arms meet                 the eight payload macros, between the parser and the ``pay_*`` pins
south edge, west half               ``pay_*`` pins
middle of the south arm             session table, beside the lookup output and the ordering unit
south-east                          ordering unit, the two reorder macros, ``desc_*`` pins
inner horizontal edge of the notch  ``reg_*``, ``reg_clk``, ``reg_rst_n``, register front end under it
north edge of the west arm          scan ports
==================================  ==================================================================

The macros keep their pins on M4 at a side edge, so they are only mirrored, never
rotated. The die is the bounding rectangle with placement and routing blockages on every
layer over the notch.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and
M6 straps down to the rails and the macros' M4 pins, and an M8/M9 mesh that is fed at the
bumps. We assume a bump of each rail on a 50 um grid, the two rails offset by half a pitch,
and give the sign-off check only those points as sources. Static IR drop is at most 3% on
each rail, with macro power of 5 mW per 256x128, 3 mW per 256x64 and per 128x64, and
2.5 mW per 64x64 macro.

Room for the kit update
-----------------------

The kit update after sign-off bans every SLVT flop, latch and clock gate and the two smallest
XOR2 and XNOR2 drives, and raises wire capacitance by 12% on M1 to M5 and 8% on M6 and M7. It is
taken as an ECO on the signed-off database, which must keep its macros, pins and outline. The
signed-off layout leaves room for it in three ways:

- Utilization of 64% leaves about 7,300 um2 of rows free for larger cells and buffers.
- A cluster of spare gates (NAND2, NOR2, AOI22, OAI22, INV, BUF and a tie cell) stands on a
  30 um grid over the rows, so a functional fix finds a gate within about 15 um.
- The setup slack at SS is kept positive in both modes. The first sign-off run measured
  +15.8 ps. Wire capacitance is a part of each path's delay, so the update takes a share of
  that margin, and the ECO repairs what it does not cover.

The first sign-off layout uses the kit as it is, so the ECO has real cells to swap: 397 SLVT
scan flops and 814 XOR2x1 and XNOR2x1 cells in run 009.

Kit update
----------

``make kit`` derives the updated kit from the installed ASAP7 platform into ``build/kit``
with ``eco/kit_update.py``. The platform is never edited and none of its files are committed.
The script takes the file names from the platform's own make settings, so it reads exactly
what the flow and sign-off read: the NLDM Liberty of the three threshold voltages at SS, TT
and FF, the RC values of the estimates, the extraction rules and the technology LEF.

========================  ======================================================================
output                    contents
========================  ======================================================================
``dont_use.txt``          the banned masters, one per line (``dont_use.mk`` gives them to make)
``lib/``                  the 45 Liberty files under their own names, with ``dont_use : true``
                          on every banned cell and no other change
``setRC.tcl``             per-layer and average wire RC of the estimates, capacitance raised
``rcx_patterns.rules``    the extraction rules, ground and coupling capacitance raised
``kit.json``              factors, banned count per kind and the sha256 of every input
========================  ======================================================================

Cells are banned by their function in the Liberty:

- In the SLVT libraries, every cell with an ``ff`` group (17 flops), a ``latch`` group
  (6 latches) or the ``clock_gating_integrated_cell`` attribute or ICG name (10 clock gates).
- XOR2xp5, XOR2x1, XNOR2xp5 and XNOR2x1 in R, L and SL (12). Their output function is
  evaluated to confirm XOR or XNOR.

The script stops with exit 1 and the file and line on anything it cannot parse: an unknown
line in the rules or in setRC.tcl, a table whose row count or columns do not match, a cell
without area or pins, a cell with a state table but no flop, latch or clock gate marking (it
could be a sequential cell that the ban must cover), a missing file. The banned set must
also agree across the three corners. A failed run leaves no ``kit.json``, so the ECO stage
never reads a partial kit.

Wire capacitance per unit length follows from the dielectric constant and the width,
thickness and spacing of the wires ("Design Quality Trade-Off Studies for 3-D ICs Built With
Sub-Micron TSVs and Future Devices", Section III-B, and Section III-D-2, which traces a
difference in unit wire capacitance to the dielectric constant alone). A change of that kind
scales ground and coupling capacitance by the same factor and leaves the resistance, set by
resistivity and cross-section, as it was. The same paper derives the placement tools'
capacitance table and the sign-off extraction rules from one interconnect definition
(Section III-A) and checks the library against it before use (Section III-D). We keep the
estimates and the extraction consistent in the same way: one table of factors per layer
(1.12 on M1 to M5, 1.08 on M6 and M7, 1 above) is applied to both by one script.

- ``set_layer_rc`` capacitance takes its layer's factor. ``set_wire_rc`` for signal and clock
  stands for a mix of layers that is not known before routing, so it takes 1.12, which
  overstates a net that lies wholly on M6 and M7 by under 4%. Resistance and via values are
  copied. M8 and M9 keep the resistance that the final report sets, because the rules'
  resistance of those layers does not change.
- In the rules, ``Metal n`` is the n-th routing layer of the technology LEF (M1 to M9, then
  Pad). The script checks the layer count and the width of every scaled layer against the
  LEF. A row of an OVER, UNDER, DIAGUNDER or OVER-UNDER table holds the spacing, the coupling
  capacitance, the fringe (ground) capacitance and the resistance, and only the two
  capacitance columns are multiplied. A RESOVER row holds three geometry columns and the
  resistance and is copied.
- Every table of ``Metal n`` takes the factor of layer n, the wire's own layer, also where
  the plane or wire above or below it is on another layer. ``set_layer_rc`` gives one
  capacitance per wire layer, so only this rule lets the extracted capacitance of each
  layer's wires move with its estimate. A mixed factor would also raise an M5 wire that runs
  under M6 by less than the 12% that the update states for M5.

The extractor books part of the coupling between wires on two layers from the lower wire's
table. With the own-layer rule, nets that lie on M6 and M7 therefore rise by about 8.4%
rather than 8.0%. That figure comes from reading the rules' tables.

``make kit-measure`` (``eco/measure.tcl``, ``eco/measure.py``) measures the update on the ECO's
start, the signed-off routed layout. It extracts the layout with the old and the new rules, and
once more for each of M1 to M7 with only that layer's tables doubled (``measure.py rules``, which
calls the kit script's own rules scaler); the difference is the capacitance that the layer's
tables give. It also writes the placement estimate of the same nets from each kit's RC tables and
rules, as the flow's steps before routing make it. The check fails when a routed layer's share
rises by other than its factor (0.2% tolerance), when the total rises by other than the mix of
the factors, when the probes leave over 0.5% of the total unresolved, or when the estimate against
extraction moves by more than the spread of the factors (3.7%); ``tests/test_measure.py`` plants
each of these faults. Run 019 has the table: M2 to M5 rise by 1.1200 and M6 and M7 by 1.0800,
M1 carries no routed wire, the total rises by 1.1082, and the placement estimate against
extraction goes from 0.9949 to 0.9933 of the extracted total (-0.16%).

Release 1.1: FC-NVMe data frames
--------------------------------

Release 1.1 makes FC-NVMe data frames (TYPE 0x28) aggregation candidates as FCP data frames
(TYPE 0x08) are. R_CTL 0x01, DF_CTL 0x00, the relative offset bit, a payload of at least one
byte and the FCoE EtherType are still required, and every other TYPE value stays a
non-candidate. The interface specification gives the rule in its section Frame format.

TYPE enters only the candidate flag that ``lro_parse`` registers at a frame's first beat. It
is not in the exchange key, the lookup or the session compare, so a key that arrives with both
types is one exchange and its frames share sessions. The counters see an FC-NVMe frame as an
FCP one. In the RTL the TYPE term of the flag accepts 0x28 beside 0x08, and the flag's other
terms (R_CTL, DF_CTL, the offset bit and the EtherType) are unchanged, so an FC-NVMe frame with
another R_CTL stays a non-candidate. No port, register or pipeline stage is added.

We take the change as a metal-only ECO on the kit-update database. Every cell, tap, fill and
decap keeps its master and place, the new gates are wired from the spare cells and tie cells
already in the layout, and macros, pins and outline stay unchanged. The result is signed off
as a third level, ``caprera_lro_nvme``, under the locked limits of the kit-update level. The
release 1.0 sources stay as they are, and the RTL and testbench change is kept as a patch
(``eco/nvme.patch``) that the build applies to a copy of the sources.

In the gate netlist the change adds no logic. TYPE 0x08 and 0x28 differ only in bit 5, so the
1.1 test is the 1.0 test with that bit read as zero. The bit reaches the registered flag as its
inverse (the QN of the registered data bit) at two AND3 inputs, one for frames with and one
without a VLAN tag. Reading the bit as zero means a 1 at those inputs, so both are tied high. The
constant comes from one spare INVx1 whose input is on its cluster's tie-low net, which serves as a
tie-high cell. Only M1 to M4 and the vias between them change (run 023). The equivalence check of
the routed netlist with the patched RTL (``make nvme-equivalence``, and sign-off's ``equiv`` and
``rtl`` checks) proves the rewired netlist right.

Release 2.0: macro clock gates
------------------------------

Release 2.0 has the function of release 1.1. The kit's macro models charge every clock edge
at a macro pin whatever its enables do, and on the release 1.0 layout the macros' Liberty
power is 108.5 mW of the workload power (run 010). The release 2.0 RTL therefore clocks each
macro port only in the cycles in which it is accessed. The change is a second patch
(``respin/power.patch``) on release 1.1's copy of the sources, and ``make respin-src``
applies it.

Each memory wrapper gates its own macro, with one ``lro_clock_gate`` for each clock pin, 28
in all:

========================  =========  =====  ==============================================
macro                     pin        gates  enable, as the macro pin sees it
========================  =========  =====  ==============================================
``fakeram_256x64``        ``clk``    4      ``ce_in``: lookup read, install or remove write, table clear
``fakeram_256x128``       ``clk``    4      ``ce_in``: lookup read, install write
``fakeregfile_64x64``     ``wclk``   8      ``wen_in``: a beat in cycle 1
``fakeregfile_64x64``     ``rclk``   8      ``ren_in``: a beat in cycle 14
``fakeregfile_128x64``    ``wclk``   2      ``wen_in``: a descriptor written into the reorder buffer
``fakeregfile_128x64``    ``rclk``   2      ``ren_in``: a written slot waiting to be read
========================  =========  =====  ==============================================

A gate takes exactly the enable that its macro pin already has. On an edge with that enable
low a macro does nothing: no stored word changes and the read data holds. A gated edge
therefore changes no macro output, and every output of the block carries in every cycle the
value that release 1.1 gives, whether its valid is high or not. The payload still leaves
exactly 16 cycles after it enters.

Every enable is decoded from flops in the cycle before its edge: the input register's valid
bit, a keep stage of the payload delay, the reorder buffer's slot counters, and the lookup,
clear and install state of the exchange table. The macro's own enable input has the same
path and is timed already, and the gate's enable setup is timed as for any clock gate.
``scan_en`` opens every gate, so in shift the macros are clocked on every edge as they are
in release 1.x.

``respin/power_clocks.py``, which ``make respin-src`` runs, checks in the patched RTL that
every macro clock pin comes from such a gate with its own enable and that the testbench files
are those of release 1.1. ``tests/test_respin_patch.py`` shows it failing on a patch that
leaves a macro on ``clk``.

Release 2.0: floorplan
----------------------

The respin is placed and routed anew on the updated kit, in release 1.0's outline and with its
pins copied shape for shape (``respin/config.mk``, ``respin/pins.tcl``). The tag and state SRAMs
and the reorder buffer keep their regions. The payload-delay row, the spare clusters, the repair
margins and one partial blockage change.

In release 1.0 the eight payload-delay slices stand in one row with about 14 um of rows under them,
and their layouts obstruct M1 to M4. The receive data enter west of slice 0 and fan east over the
row to every slice beyond, on M6 alone, which left 36 tracks of global-route overflow, mostly over
the slices (run 021). ``respin/macros.tcl`` keeps the slices in release 1.0's order and x, between
the parser and the ``pay_*`` pins, but stands the row on the south core edge, 0.1 um above it. The
write data then come down into the channels from the rows north of the row, where M2, M4 and M6 are
free, and no longer cross one slice to reach the next. Each channel also stands over the ``pay_*``
pins of the slices that face it, so the output registers reach them straight down.

======  ==================================  =========================================
slices  pins face                           orientation
======  ==================================  =========================================
0       west, the receive input register    flipped north to south (``MX``)
1       the channel east of slice 0         as drawn (``R0``)
2, 3    each other across a channel         2 mirrored east to west (``MY``), 3 as drawn
4, 5    each other across a channel         4 mirrored, 5 as drawn
6, 7    each other across a channel         6 mirrored, 7 as drawn
======  ==================================  =========================================

Slice 0 faces west because the ``rx_*`` pins that carry its bytes lie lowest on the west edge,
beside the receive input register, so its write data need not cross it. Flipped north to south,
it has its read data pins at the top of its pin edge, from where they reach its ``pay_*`` pins over
the slice. The channels are 9 um wide and slices that stand back to back are 0.12 um apart, which
keeps the M4 spacing between their obstructions after ``place_macro`` moves a macro onto the M5
track grid. The row is 8 x 8.36 + 4 x 9 + 3 x 0.12 = 103.24 um long and ends one 2 um halo west of
the notch, so it spans x = 29.2 to 132.4 um and y = 2.3 to 30.3 um.

Every spare cluster is one row piece of nine RVT cells, 3.83 um wide (1.04 um2): ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``INVx1``, ``BUFx2``, ``TIEHIx1``, ``TIELOx1`` and the
design's mux-D scan flop ``SDFHx1``. The gate inputs and the flop's ``D`` are tied low by the
cluster's own ``TIELOx1``, the flop's ``SE`` is on ``scan_en`` and its ``CLK`` on ``clk``.
``respin/spare_cells.tcl`` places the clusters firm once the taps are in, before the first
placement, so that the scan stitcher puts each spare flop on a chain after global placement and
the clock tree takes its clock pin as a sink. A metal ECO that uses the flop then rewires only
``D`` and ``Q``, and scan stays full.

The clusters stand on the nearest free row piece to every point of a 25 um grid over the core,
more than 2.5 um from a macro. A further cluster goes wherever a row point (on a 2 um step) still
lies more than 25 um of rectilinear wire from every cluster, so the arms and the macro channels
are covered. The check holds every logic cell within 30 um (``make respin-spare-inventory``).
Placement aims 5 um inside that bound because the check measures from each cell's centre to the
mean of its cluster's cells, not from row points. ``make respin`` placed 58 clusters with no row
point beyond 25 um (run 026). They take 60 um2, about 0.3 points of utilization, since a point is
about 211 um2 of the respin's 21,067 um2 of free rows. Utilization is measured as in release 1.0,
spare cells included, and must stay within a point of 63%. ``make respin-checks`` measured 63.8% on
the layout of run 026.

The respin must keep more slack than release 1.0 did, for later metal ECOs. Setup and hold slack of
at least 7 ps (1% of 711 ps) at every mode and corner are goals of the level's locked limits
(``signoff/caprera_lro_respin.limits.toml``). The flow repairs to wider margins and the closing ECO
of ``make respin`` repairs what is left on the routed database:

============================  ======  ======  ====================================
repair                        setup   hold    set in
============================  ======  ======  ====================================
clock tree and routing        5 ps    14 ps   ``respin/config.mk``
closing ECO                   9 ps    9 ps    ``respin/layout.mk``
sign-off goal                 7 ps    7 ps    the level's limits
============================  ======  ======  ====================================

The updated kit's smallest XOR2 is x2, so the session table's match logic is larger than in
release 1.0. It packs below the notch, where every route between the arms passes, together with
the table's hundred clock gates. Three settings are there to keep global routing within the
platform's reserve:

- Placement density is 0.58. At 0.64 and 0.62 the session table's logic overflowed global routing.
- A soft partial blockage from (143, 48) to (170, 68) um (``respin/blockages.tcl``, set by
  ``SESSION_BLOCKAGE``) lets the placer fill at most 50% of those rows, so that M2, M4 and M6 keep
  their reserve. Legalization may still use the rows, and the taps and spare clusters under it
  stay.
- ``respin/post_cts.tcl`` clears the double spacing that the tree builder gives every level of a
  gated branch, so only the trunks from the clock ports keep it.

Global-route overflow must be 0 (``flow_results.py --level respin``), and no router violation is
excused. The layout of run 026 ends global routing with 2 tracks over on M6, at the pin edge of
slice 2, which the design review lists as open.
