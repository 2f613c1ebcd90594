Kit-update ECO
==============

The kit update bans every SLVT flop, latch and clock gate, and XOR2 and XNOR2 at xp5 and x1 in
every Vt, and raises wire capacitance by 12% on M1 to M5 and 8% on M6 and M7. ``make kit``
derives the updated kit under ``build/kit``. ``make eco`` takes it as an ECO on the signed-off
routed database, so the RTL, constraints and flow scripts stay as they are and the flow still
rebuilds that database.

The ECO runs as one router session on OpenROAD commands (``eco.tcl``), after a shorter session
that times the start with the old kit (``timing.tcl``). Both read the modes ``func`` and ``shift``
at the SS and FF corners in one session and extract with the kit's rules, reading the same SPEF
for both corners (``scenes.tcl``). The steps are:

- the start is extracted and timed with the new kit
- every banned cell is swapped by the rules below (``swap.tcl``)
- fillers are taken out, and setup and slew are repaired with allowed cells only
- registers that still miss setup get a later clock where they have room (``skew.tcl``)
- setup is repaired again, then hold
- cells that the edits left alone are locked while the new and changed cells are legalized
- the nets whose pins changed or moved lose their wires and are routed again, incrementally
- the rows are filled, the result is extracted and timed, and the database, DEF and netlist are
  written; the flow's own stream step then merges the GDS

Swap rules
----------

==========================================  ===================================  =====================
banned master                               replacement                          routing
==========================================  ===================================  =====================
``XOR2xp5``, ``XOR2x1`` in R, L, SL         ``XOR2x2`` of the same Vt            pins move: rerouted
``XNOR2xp5``, ``XNOR2x1`` in R, L, SL       ``XNOR2x2`` of the same Vt           pins move: rerouted
any other ``*_ASAP7_75t_SL`` on the list    the LVT twin (``SDFHx1_SL`` to       same pin shapes: wires
(flops, latches, clock gates)               ``SDFHx1_L``)                        kept
==========================================  ===================================  =====================

The first rule that matches wins. A banned cell whose replacement is missing or banned stops the
run. The x2 cells are 0.054 um narrower than the x1 cells, so those swaps fit in place. The xp5
cells, which the flow bars, are narrower than x2 and would be legalized with the new cells.

Settings
--------

The settings are in ``eco.mk``.

====================  =====================  ====================================================
variable              default                meaning
====================  =====================  ====================================================
``ECO_START``         the flow's results     folder with ``6_final.odb`` and ``6_final.def``
``ECO_BUILD``         ``build/eco``          output folder
``ECO_THREADS``       4                      router threads, fixed so that runs repeat
``ECO_SETUP_MARGIN``  5 ps                   setup slack that repair aims for
``ECO_HOLD_MARGIN``   -0.01 ps               repairs only the ends that miss hold
``ECO_SKEW_ROOM``     60 ps                  launch slack that a register needs for a later clock
``ECO_SKEW_CELL``     ``BUFx2_ASAP7_75t_R``  clock delay buffer
====================  =====================  ====================================================

Repairs may not use the banned cells (``build/kit/dont_use.txt``) nor the flow's own barred cells
(``FLOW_DONT_USE`` in ``flow/flow.mk``). Macros, pins, outline, power grid and rows are not edited.

Outputs
-------

=======================  ===============================================================
file                     contents
=======================  ===============================================================
``final.odb``            the ECO's database
``final.def``            its DEF, as sign-off reads it
``final.v``              its netlist, without fill, decap and taps
``final.gds``            the GDS, merged with the kit's cell layouts and the macro stubs
``figures.txt``          WNS, TNS and hold per mode and corner: old kit on the start, new
                         kit on the start, new kit after the ECO
``changes.txt``          cells swapped by rule, resized, moved, added and removed, and nets
                         routed again
``times.txt``            run time of each step
=======================  ===============================================================

Checks
------

``make eco-checks`` runs ``checks/eco_check.py`` on ``final.def``. It fails on any instance of a
banned master, on a macro that moved, turned or went missing against the start's DEF, on more
than 35% SLVT cells, and on a utilization outside 63% +/- 1 of the free area. It was seen to fail
on the signed-off start itself (1,252 banned instances), on a copy of the ECO's DEF with one tag
SRAM moved by 1.08 um, on an empty banned list and on a DEF cut off at 30 MB.

The sign-off configuration is ``signoff/caprera_lro_eco.toml``. Its ``[frozen]`` table holds
logic, ports, pins, pin order and outline to the start's DEF. Placement and the clock tree are not
held, because repair moves a few hundred cells and the delay buffers join the tree.

Limits of the script
--------------------

- The spare gates are not used. The free rows had room for every new cell, and the spares stay for
  a later ECO that changes metal only.
- A router stop on a pin without an access point, on nets that were not touched, is not handled;
  the run then fails and those nets' wires must be destroyed as well.
- The skew step delays whole groups of late registers on one leaf net by one buffer. A register
  that misses by more than one buffer's delay is left to the repair.

The update measured on the layout
---------------------------------

``make kit-measure`` runs ``measure.tcl`` in 16 short router sessions on the ECO's start: one
extraction with the old rules and one with the new, each also writing the placement estimate from
that kit's RC tables and the routed length by layer, and one for each kit and each of M1 to M7 with
that layer's tables doubled (rules written by ``measure.py rules`` through the kit script's own
scaler). ``measure.py table`` takes each layer's share as the difference that doubling made and
writes ``build/measure/layers.txt``. It fails when a routed layer's share rises by other than its
factor, when the total does not follow the mix of the factors, when the probes leave over 0.5% of
the total unresolved, or when the estimate against extraction moves by more than the spread of the
factors. ``tests/test_measure.py`` plants each fault in hand-written SPEF files.

Release 1.1 metal-only ECO
==========================

Release 1.1 makes FC-NVMe data frames (TYPE 0x28) aggregation candidates beside FCP ones. The RTL
and testbench change is ``nvme.patch``; ``make nvme`` applies it to a copy of the sources in
``build/nvme/src`` and takes the change as a metal-only ECO on the kit-update ECO's routed database,
so every cell keeps its master and place. The steps are:

- ``nvme_design.py`` writes ``build/nvme/design.json``, the design description of the copy.
- The patched RTL is synthesized with the flow's script and settings (``build/nvme/synth``); that
  netlist is the reference of the sign-off's equivalence check.
- ``nvme_patch.py`` works out the patch on the frozen netlist. In the fan-in cone of each register
  named in ``NVME_REGISTERS`` it sets the registers of ``NVME_FORCED`` to their values and finds
  every gate pin whose signal then depends on those registers alone; each such pin takes the
  constant it then carries. A constant 0 comes from the tie-low cell of the nearest spare cluster,
  a 1 from a free spare gate whose output is 1 with its inputs tied low. The script stops when a
  changed gate also drives another register or a port, which would need a copy of that gate.
- ``nvme.tcl`` times the start with the updated kit and writes the shapes of the pins to cut.
- ``nvme_cut.py`` removes the wires and vias that touch those pins from a copy of the start DEF, so
  that the old nets keep every other wire.
- ``nvme_route.tcl`` reads that DEF, rewires the pins to the spares, routes the new nets with the
  global router kept below M4, and extracts, times and writes DEF, database, netlist and SPEF.
- ``nvme_masks.py`` compares the result with the start: every component must keep its master,
  place and orientation, and the table gives the shapes removed and added on each layer.
- The flow's stream step merges the GDS.

``make nvme-equivalence`` proves the routed netlist equal to the patched RTL, ``make nvme-checks``
runs the kit-update ECO's own checks on it, and ``make nvme-directed`` and ``make
nvme-tests-on-1.0`` run the FC-NVMe tests. Run 023 has the result.
