025 Power breakdown of release 1.0's flow layout
================================================

===================================================  ======  ========  =========  =======  ========  ==========
kind (mW, workload at TT)                            cells   internal  switching  leakage  total     plan
===================================================  ======  ========  =========  =======  ========  ==========
macro clock pins, payload delay (8 x 64x64)          8       60.53     --         --       60.53     61.7
macro clock pins, tag (4 x 256x64)                   4       15.13     --         --       15.13     15.7
macro clock pins, state (4 x 256x128)                4       15.13     --         --       15.13     15.7
macro clock pins, reorder buffer (2 x 128x64)        2       15.13     --         --       15.13     15.4
other macro power                                    18      0.07      0.14       2.32     2.53      --
flops (sequential cells)                             18,016  10.15     1.00       0.02     11.17     11.2
clock tree (buffers, inverters, clock gates)         1,377   2.08      3.47       0.01     5.56      5.6
logic                                                61,934  3.75      6.12       0.07     9.94      9.9
fill, decap and taps                                 83,347  0.00      0.00       0.00     0.00      --
fixed macro power of the limits                      18      --        --         --       58.00     58
total                                                        121.99    10.73      2.42     193.14    193.1
===================================================  ======  ========  =========  =======  ========  ==========

This is the workload power of the flow's layout of release 1.0, broken down by
``make power-breakdown`` from a fresh run of the sign-off power check, before the respin changes anything.
The "plan" column holds the figures that the design plan's section on the release 2.0 respin and the
respin's design review (finding DR-11) quote for the same layout. The total and its internal,
switching and leakage parts equal the power check's ``power_mw`` (193.14), ``internal_power_mw``,
``switching_power_mw`` and ``leakage_power_mw``. The flops, the clock tree and the logic with their
leakage equal the check's ``sequential_power_mw``, ``clock_power_mw`` and
``combinational_power_mw``, and the macros with the fixed power equal ``macro_power_mw`` (166.47).

What was run
------------

The checkout was at commit 6943c15. Its layout files differ from release 1.0's (commit e248ded)
only in ``flow/handoff.mk`` and ``tools/kit_parasitics.tcl``, which the flow's layout does not
read. ``make final FLOW_HOME=/opt/orfs/flow`` printed nothing and took 1 s, and
``build/flow/final.def`` has the sha256 ecd08394... that the release sign-off's report gives for
its input.

- ``signoff run signoff/caprera_lro.toml --only power --out build/signoff/power-breakdown -j 4``
  made the power check, its activity and ``power_mw`` (5 min 25 s).
- ``make -f Makefile -f checks/power.mk power-breakdown FLOW_HOME=/opt/orfs/flow`` made every
  table of this record (7 s).
- ``python3 -m pytest -q tests/test_power_breakdown.py`` made the failures shown below.

The power check needs no other group. It exports the layout, extracts the TT parasitics, and
builds and runs its own simulation of the bench's ``+test=workload`` on the final netlist
(``activity/``, ``+period_ns=0.711``, seed 1), so ``--only power`` alone gave the activity. Its
lines::

   PASS  power        4 of 4 items passed, 324 s
   annotated: 100 % (at least 95), of 299734 pins
   total: 193.1 mW on the run test=workload, mode func, corner TT
   SIGNOFF PARTIAL caprera_lro (not signed off): 1 passed

Its ``activity/activity.tcl`` is the same file, byte for byte, as that of the release sign-off.
The make target runs ``checks/power_breakdown.py build/signoff/power-breakdown --level caprera_lro``
and writes ``build/power/caprera_lro.txt``. The figures over the workload are averages over the
simulated window of 3,147.952 ns (4,427.5 periods of ``clk``), reset and the tag clear included.

How the figures are made
------------------------

- Every instance of the power check's ``power/instances.tsv`` is read, and each line must parse.
  The netlist of the same check (``layout/final.v``) must hold the same instances with the same
  cells, fill, decap and taps aside.
- A macro's clock-pin power is its Liberty clock-pin energy times the pin's toggle rate in the
  activity. The kit's macro models give 1.345 pJ rising and 1.345 pJ falling at every slew, so
  each of the 28 clock pins takes 2.69 pJ a cycle, 3.783 mW at 711 ps. The rest of a macro's
  Liberty power (its other pins, output nets and 0.129 mW of leakage each) is "other macro power".
- The clock tree is every cell that the clock reaches from ``clk`` and ``reg_clk`` through buffers,
  inverters and the clock pin of a clock gate, and every clock gate. Flops are the sequential cells
  outside it, and logic is the rest.
- The fixed macro power is ``power.macro_mw`` of the limits times the macro count:
  4 x 5 + 4 x 3 + 2 x 3 + 8 x 2.5 = 58 mW.

The plan's 108.5 mW for the macros' clock pins is the macros' whole Liberty power (108.47 mW). Of
that, the clock pins take 105.94 mW, leakage 2.32 mW and the other pins 0.21 mW. Its group figures
are likewise whole macro power (payload delay 61.68, tag 15.68, state 15.70, reorder buffer 15.40).

By unit
-------

===========  =======  =======  ==========  =========  ======  =====
unit         cells    by name  by fan-out  by fan-in  mW      share
===========  =======  =======  ==========  =========  ======  =====
u_parse      4,774    818      3,379       577        3.20    2.4%
u_crc        4,740    354      4,384       2          3.89    2.9%
u_lookup     7,183    1,749    5,152       282        35.44   26.2%
u_session    52,356   13,051   39,271      34         5.55    4.1%
u_order      1,571    417      887         267        15.72   11.6%
u_regs       3,280    600      2,600       80         0.97    0.7%
u_paydelay   5,175    1,676    2,255       1,244      64.81   48.0%
clock tree   1,377    --       --          --         5.56    4.1%
other        84,236   --       --          --         0.01    0.0%
fixed macro                                           58.00
total        164,692                                  193.14
===========  =======  =======  ==========  =========  ======  =====

Power here is Liberty power with leakage, and the share is of the 135.14 mW of Liberty power.
Cells were attributed as follows:

- By name (18,665 cells). The flops, the macros, the clock gates and the tie cells named after
  their loads keep the hierarchy in their names (``u_session.act_next_q[10]$_SDFF_PP0_``), and go
  to the unit of the first part.
- Clock tree (1,377 cells). The 109 clock gates carry unit names (``u_lookup.u_read_gate.u_icg``)
  but are counted in the clock tree, as in the table by kind.
- By fan-out (57,928 cells). The synthesized logic, hold, repair and input buffers have flat names
  (``_061273_``, ``hold1234``). Each is traced forward through other such cells to the named cells
  that it feeds, and goes to their unit when they lie in one. Logic fed from one unit that feeds
  another's registers therefore counts to the second (the CRC trees, fed from the parser's input
  register, count to ``u_crc``).
- By fan-in (2,486 cells). A cell whose loads lie in several units, or only at ports, is traced
  back to the named cells that drive it, and goes to their unit when they lie in one. Most are the
  output buffers behind the port registers of ``pay_*``, ``desc_*`` and ``reg_*``.
- Not attributed (875 cells, 0.002 mW): the spare cells and their ties, and the reset distribution
  from the reset synchronizers to several units. The 14 cells of the two reset synchronizers are
  named outside the seven units (0.008 mW). With the 83,347 fill, decap and tap cells they make
  "other", 0.01% of the Liberty power.

Macro enables and the respin's clock gating
-------------------------------------------

The duty is the fraction of the window in which the macro pin is high, from the power check's
activity. In this zero-delay simulation the enables change only at clock edges, so it is the
fraction of cycles with the enable asserted. The tag and state enables are asserted in lookup,
install and clear cycles (``tag_enable`` and ``state_enable`` in ``lro_lookup``), which is when the
respin lets their clocks run. The 256-cycle tag clear after the bench's reset is 5.8% of the window.

=====================  ==========  =============  =====  =====  =========
clock and its enable   clock pins  clock-pin mW   duty   plan   saving mW
=====================  ==========  =============  =====  =====  =========
payload delay, write   8           30.27          43.1%  43%    17.23
payload delay, read    8           30.27          43.1%  43%    17.23
tag, chip enable       4           15.13          26.2%  26%    11.16
state, chip enable     4           15.13          19.3%  19%    12.22
reorder buffer, write  2           7.57           6.9%   7%     7.04
reorder buffer, read   2           7.57           12.5%  12.5%  6.62
all 18 macros          28          105.94                       71.51
=====================  ==========  =============  =====  =====  =========

The write enables of the tag and state SRAMs, which have no clock of their own, are high in 7.3%
and 0.3% of the window.

The saving of a clock pin is its power x (1 - duty), the power that it takes in the cycles with its
enable low, with read and write clocks gated separately on the two-port macros. Gating all 28 clock
pins by their accesses would take ``power_mw`` from 193.14 to about 121.6 mW, against the locked
goal of at most 140 mW. The plan's 73 mW and "about 120 mW" came from its 108.5 mW, which holds
the macros' leakage and other pins as well.

==================  =========  ==========
group gated         saving mW  power_mw
==================  =========  ==========
none                --         193.14
payload delay       34.46      158.68
tag                 11.16      181.98
state               12.22      180.92
reorder buffer      13.66      179.48
all four            71.51      121.63
==================  =========  ==========

The goal needs 53.1 mW of saving, so it is not met by gating one group alone: the payload delay
alone leaves 158.7 mW, and the best pair (payload delay and reorder buffer, 48.1 mW) leaves
145.0 mW. The payload delay with any two of the other three groups meets it (132.8 to 135.3 mW),
and the tag, state and reorder buffer without the payload delay do not (156.1 mW). With all four,
18.4 mW remains for what the respin adds.

Seen failing
------------

``tests/test_power_breakdown.py`` builds a report folder of eight instances with one macro, one
clock gate, one flop and its logic. The good folder passes with every figure worked by hand (2 pJ a
cycle at 1 GHz is 2.00 mW of clock pin, and an enable high a quarter of the time saves 1.50 mW).
Edited copies make the script exit with 1:

=======================================  ===================================================================
edit                                     line
=======================================  ===================================================================
``power_mw`` 6.5 in place of 6.327       ``FAIL total: the table adds up to 6.327 mW, the power check gives
                                         power_mw 6.500 mW``
a line with ``n/a`` as switching power   ``FAIL read: .../power/instances.tsv line 4 is not parsed``
a line of three fields                   the same
an instance of cell ``MYSTERY``          ``FAIL read: instance u_regs.odd of cell MYSTERY is not classified``
an instance missing from the netlist     ``FAIL read: the power table and the netlist differ: 1 instances only
                                         in the table (_099_)``
no activity for a chip enable            ``FAIL read: the activity has no entry for
                                         u_lookup.u_tag.u_macro.ce_in``
no power check in ``report.json``        ``FAIL read: .../report.json: the power check did not run``
=======================================  ===================================================================

``8 passed in 0.98s``.

Not measured
------------

- The gated design. The savings are estimates from the duties, on the assumption that a gated
  clock pin toggles in exactly its enable's cycles. The clock gates to be added (the 109 present
  take 0.06 mW), the enable logic, the raised wire capacitance of the updated kit, the spare cells
  and a new macro plan are not in them. The fixed 58 mW of the limits does not change with gating.
- The macro power is what the kit's macro models state, which the power check notes as an
  estimate. They charge the clock pin the same energy in every cycle and only 0.013 pJ for each
  toggle of an enable or address pin.
- Glitch power, since the activity comes from a run without cell delays.
- Other corners, modes, seeds and workloads: one run of ``+test=workload`` at TT in mode ``func``.
- The ``reg_clk`` domain on its own: its front end is inside ``u_regs``.
- Timing and area were not run, so the row in ``runs/runs.csv`` gives only the instance count
  (81,345 with the macros, fill, decap and taps aside).
