015 Kit-update ECO on the last signed-off layout
================================================

We ran the ECO stage of commit 8f8c410 (``make eco ECO_START=build/trial-start``) on a copy of the
last signed-off layout, the one of runs 011 to 013 at the outline of 267.30 x 178.20 um, with the
kit of ``make kit`` from commit b543e41. The run of record will start from the layout that the flow
now rebuilds at the new outline. The router ran on four threads.

Impact before repair
--------------------

The same database was timed with the old kit and with the new one, with parasitics extracted by
each kit's rules and read for both corners. Slack is in ps.

=====  ======  ============  ============  ============  ============
mode   corner  setup, old    setup, new    hold, old     hold, new
=====  ======  ============  ============  ============  ============
func   SS      +11.3         +7.4          +19.2         +20.4
func   FF      +150.5        +148.6        +3.8          +3.0
shift  SS      +128.0        +108.8        +19.2         +20.4
shift  FF      +404.9        +395.4        +3.8          +3.0
=====  ======  ============  ============  ============  ============

TNS stayed 0 and no slew, capacitance or fanout limit was broken. The capacitance alone cost
3.9 ps of setup. The start held 1,252 banned cells:

::

   swap    195 SDFHx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_L
   swap     77 SDFHx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_L
   swap    119 SDFHx4_ASAP7_75t_SL SDFHx4_ASAP7_75t_L
   swap    254 XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
   swap    282 XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
   (and 92, 101, 51 and 81 XNOR2x1 and XOR2x1 in L and SL)

Cause
-----

Once swapped, setup at SS read -21.7 ps on 51 endpoints, most of them the placement-address
registers ``u_lookup.lane0_base7``. Their worst path starts at ``u_lookup.resume6[4]``, an SDFHx4
that was SLVT, and runs through 23 gates, all of them SLVT. Before and after the swaps, with the
old and the new kit:

::

   old  u_lookup.resume6[4]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)       49.8  336.4
   new  u_lookup.resume6[4]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)        64.2  357.2
   old  u_lookup.lane0_base7[63]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)          888.0
   new  u_lookup.lane0_base7[63]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)          934.5
        -21.7   slack (VIOLATED)

Of the 46.5 ps that the arrival lost, the LVT flop took 14.4, the launch clock 6.4 and the gates
25.7, three of them now XNOR2x2. The two registers sit behind different clock gates, and the
capture clock reaches its flop 46 ps before the launch clock (247.2 against 293.0 ps), so the
path had little to begin with. With the old kit the worst path into these registers met by
15.7 ps.

Fix
---

Repair of the extracted layout alone stopped at -19.3 ps after resizing 46 cells; it took no
buffering step, and a second call changed nothing. With wires estimated from the global routes or
the placement in place of the extraction, it resized over 6,000 cells and ended at -30.1 and
-27.0 ps. A repair round on the extracted layout after routing, as the flow runs it, reached
-11.0 ps.

The registers that miss have time to spare downstream: paths from ``lane0_base7`` keep over
300 ps. The ECO therefore gives each register that misses setup and whose own paths keep 60 ps a
later clock, one BUFx2 for the late registers of each leaf net. That added 11 buffers ahead of 28
registers, and the repair that follows reached +3.3 ps before routing.

Hold was first repaired to a 2 ps margin, which padded about 5,000 endpoints that meet hold
narrowly with 1,785 buffers. With a margin just under zero only the one endpoint that missed was
repaired, by resizing one cell.

Changes
-------

=========================  ======
change                     count
=========================  ======
cells swapped              1,249
cells resized              135
cells moved by repair      327
cells added (clock delay)  11
cells removed              0
nets routed again          2,571
=========================  ======

Three of the swapped XOR gates were resized again and are counted as resized. Legalization moved
no cell. The incremental global route of 2,763 nets had an overflow of 11 before it rerouted the
nets around it, and detailed routing went from 130 violations to none in five iterations.

Result
------

=============================  ============  ============  ============
figure                         start, old    start, new    after ECO
=============================  ============  ============  ============
setup WNS, func SS (ps)        +11.3         +7.4          +2.1
setup WNS, shift SS (ps)       +128.0        +108.8        +108.5
hold WNS, FF, both modes (ps)  +3.8          +3.0          +3.0
banned cells                   1,252         1,252         0
instances (no fill or taps)    79,796        79,796        79,807
cell area (um2)                13,155        13,155        13,144
SLVT share                     10.4%         10.4%         9.9%
router violations              0             0             0
=============================  ============  ============  ============

Sign-off's own groups frozen, corners, slack, electrical and clocks passed on the ECO's DEF and
GDS (``--only``, with ``-D start=build/trial-start``):

::

   PASS  frozen       5 of 5 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  slack        42 of 42 items passed, 412 s
   PASS  corners      17 of 17 items passed, 414 s
   PASS  clocks       16 of 16 items passed, 1502 s
   figures: period_ns=0.711 setup_slack_ns=0.009515 hold_slack_ns=0.002893

Its extraction read setup 7.4 ps better than the ECO's own and hold 0.1 ps worse. It counted 11
cells added, 1,384 resized (the swaps among them), 327 moved and 2,703 nets rerouted.

The equivalence check of the flow (``make equivalence`` with ``EQUIVALENCE_NETLIST`` set to the
ECO's ``final.v``) proved the ECO's netlist equal to the RTL in 27 s, with scan held off.

The ECO's timing of the old kit took 13 s, the ECO 46 s, the GDS merge 14 s and the own checks
9 s. The sign-off groups took 25 minutes on four cores.

Open and not checked
--------------------

- ``make eco-checks`` passes banned cells, macros and SLVT share, and fails utilization at 64.3%,
  since this layout is the one that read 64.4% before the outline grew.
- No whole sign-off run was made, so DRC, LVS, IR drop, sign-off's own equivalence, the
  gate-level bench, structure, crossings, routing and the record are not checked on the ECO, nor
  was the scan shift simulation run on its netlist. The configuration's bump points are those of
  this layout's grid.
- The ECO has not yet run on the rebuilt layout at the new outline.
- The effect of the x2 XOR gates alone was not separated from that of the flops and the
  capacitance.
