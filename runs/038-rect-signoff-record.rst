038 Release 4.0 closing ECO and sign-off record
===============================================

The layout of record was built in ``build/rect`` from commit c651e4c's settings (``make rect``,
4 threads). Its synthesis, placement and flow database equal run 037's try e line for line. The
closing ECO then ran on the routed database, and the sign-off of the level ran on its result.

Correlation
-----------

The closing ECO times both modes at both corners in one session on its own extraction. The path
record (``make path-record``, one session a mode and corner, on the ECO's SPEF) and the sign-off
(``signoff run signoff/caprera_lro_rect.toml --only timing``, its own extraction) time the same
layout. ``checks/correlation.py`` sets the three side by side. The first table is from try e of
run 037, whose ECO ran with release 3.0's margins (setup 9 ps, hold 9 ps):

======  ======  =====  =======  =======  ========  =======  =======  ==============================
mode    corner  check  ECO      record   sign-off  ECO-so   rec-so   worst 20: record - sign-off
======  ======  =====  =======  =======  ========  =======  =======  ==============================
func    SS      setup  3.80     7.42     9.01      -5.21    -1.59    mean -0.57, -4.56 to +0.91
func    SS      hold   32.10    32.07    31.29     +0.81    +0.78    mean +0.17, -0.45 to +1.87
func    FF      hold   10.40    10.38    10.31     +0.09    +0.07    mean +0.50, -0.05 to +2.95
shift   SS      setup  91.30    91.34    105.01    -13.71   -13.67   mean -14.33, -16.17 to -10.36
shift   SS      hold   28.00    32.07    31.29     -3.29    +0.78    mean +0.17, -0.45 to +1.87
shift   FF      hold   6.20     10.38    10.31     -4.11    +0.07    mean +0.50, -0.05 to +2.95
======  ======  =====  =======  =======  ========  =======  =======  ==============================

The ECO reads the worst setup 5.2 ps and the shift mode's worst hold at FF 4.1 ps below the
sign-off. The path record, timed one corner a session on the same SPEF, stays within 1.6 ps of the
sign-off in ``func`` and reads every hold within 0.8 ps. So the ECO's own figures, not its
extraction, carry the offset: with several corners in one session its fast scene of the shift mode
is not the sign-off's. The shift mode's setup reads 11 to 14 ps low in both the ECO and the record,
on the reset paths, whose slack is above 90 ps.

From the table the level's ECO margins are the goal of 7 ps with 2 ps of room, less the offsets:
setup 4 ps, and hold 4.9 ps, where the ECO's own shift hold at FF already reads 5.4 ps. With any
hold margin at or above 0, though, the repair also padded endpoints that it judged narrow: 1,649
buffers at 9 ps and 1,770 at 5 ps (``build/rect-eco5``), which took utilization to 63.9% and the
shift mode's reset paths from +95.6 to +70.8 ps. The level therefore runs its ECO with a hold
margin just below 0 (-0.1 ps), which repairs real misses only, and none is left in its own timing.

The layout of record, with those margins:

======  ======  =====  =======  =======  ========  =======  =======  ==============================
mode    corner  check  ECO      record   sign-off  ECO-so   rec-so   worst 20: record - sign-off
======  ======  =====  =======  =======  ========  =======  =======  ==============================
func    SS      setup  4.40     7.84     9.20      -4.80    -1.36    mean -3.14, -6.09 to +0.65
func    SS      hold   24.80    24.77    24.90     -0.10    -0.13    mean +0.26, -1.69 to +2.16
func    FF      hold   10.10    10.13    10.00     +0.10    +0.13    mean +0.16, -0.05 to +1.61
shift   SS      setup  95.60    95.57    106.96    -11.36   -11.39   mean -14.10, -15.93 to -10.17
shift   SS      hold   24.80    24.77    24.90     -0.10    -0.13    mean +0.26, -1.69 to +2.16
shift   FF      hold   5.40     10.13    10.00     -4.60    +0.13    mean +0.16, -0.05 to +1.61
======  ======  =====  =======  =======  ========  =======  =======  ==============================

The ECO resized one cell (a threshold-voltage swap on the worst setup path) and added none.
Utilization is 63.2% (13,405 um2 of cells in 21,220 um2), and the layout holds 14,614 hold
buffers, 11,494 of them only ahead of scan inputs (``checks/hold_buffers.py``), against release
3.0's 11,719 and 8,887. The worst setup path at sign-off runs from ``xi_data[42]`` through the set
hash into ``u_lookup.xi_ready``.

Sign-off record
---------------

``signoff run signoff/caprera_lro_rect.toml -j 8 --record`` on the layout of record, rebuilt from
the committed files on a machine with an empty build folder (``make final``, ``respin``, ``fast``
and ``rect`` at 4 threads; the closing ECO's figures and the changes above came out the same),
took 25 minutes. 28 checks passed, ``goals`` failed and five had nothing to judge. The record
check wrote the level's 19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 194 s
   PASS  power        4 of 4 items passed, 796 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1037 s
   ERROR goals        11 of 13 items passed, 0 s
           error width_um: this run measured no figure width_um; it has all_levels_cells, ...
           error height_um: this run measured no figure height_um; it has all_levels_cells, ...
   figures: ... die_area_um2=36232 core_area_um2=34506 cell_area_um2=13405 wire_length_um=6.7771e+05
     power_mw=134.2 period_ns=0.64 setup_slack_ns=0.009198 hold_slack_ns=0.009997 ...
   SIGNOFF FAIL caprera_lro_rect (not signed off): 28 passed; failed: goals; not applicable: antenna,
     rebuilt, levels, faults, record

==========================================  =====================================================
figure                                      release 4.0
==========================================  =====================================================
setup, worst of both modes and corners      +9.198 ps (func, SS), ``xi_data[42]`` into ``u_lookup.xi_ready``
hold, worst of both modes and corners       +9.997 ps (FF), ``reg_wdata[15]`` into ``u_regs.held_data[15]``
shift mode setup at SS                      +106.96 ps, ``rst_n`` into ``u_regs.counter[12][15]``
power on the workload at TT                 134.20 mW (goal at most 140)
static IR drop                              VDD 2.09%, VSS 1.38% (at most 3%), both at payload-delay slices
cell area, placed cells, logic cells        13,405 um2, 84,219, 57,861
die, core                                   268.92 x 134.73 um (36,232 um2), 264.60 x 130.41 um
router violations, DRC markers judged       0, 0
mutants, coverage                           29 of 30 with the install-close bench (survivor 25), lines and branches 100%
workload figures                            1000, 500, 1000, 16, 12
==========================================  =====================================================

The two goals that failed are the outline's width and height. The locked goals name the figures
``width_um`` and ``height_um``, and the sign-off command (1.6d) measures the die as
``die_width_um`` (268.92) and ``die_height_um`` (134.73), which its report lists, and no figure by
the locked names. A ``[[goal]]`` in the level's own configuration with ``value = "die_width_um"``
was tried in a copy of the configuration (``--only placement,size,goals``): it computed
``width_um = 268.92``, but the locked goal still reported no figure ``width_um``. The two goals stand
as ``tool:`` rows in ``signoff/pending``, and the floorplan check of ``make rect-checks`` judges them
on the DEF's die with the bounds of the level's limits (``PASS goal width_um: 268.92 on the die,
goal 268.91 to 268.93``, ``PASS goal height_um: 134.73 on the die, goal 133.1 to 135.28``); it
fails release 3.0's layout on the height (``FAIL goal height_um: 179.28 on the die``). With the
rows in place a ``--only placement,size,goals`` run marks both items open. The level therefore
ends SIGNOFF OPEN, not PASS, while the goals keep these names; the design meets both.

Power by kind
-------------

``make power-breakdown POWER_LEVEL=caprera_lro_rect POWER_REPORT=build/signoff/caprera_lro_rect``
on this record, beside release 3.0's of run 032:

================================================  ===========  ===========
kind (mW, workload at TT)                         release 3.0  release 4.0
================================================  ===========  ===========
macro clock pins, payload delay (8 x 64x64)       28.29        28.29
macro clock pins, tag (4 x 256x64)                4.30         4.30
macro clock pins, state (4 x 256x128)             3.17         3.17
macro clock pins, reorder buffer (2 x 128x64)     1.60         1.60
other macro power                                 2.55         2.55
flops                                             12.52        12.50
clock tree (buffers, inverters, clock gates)      6.38         5.80
logic                                             11.45        11.47
fixed macro power of the limits                   64.52        64.52
total                                             134.78       134.20
================================================  ===========  ===========

The rectangle's clock tree draws 0.58 mW less than the L's: its farthest flop is closer to the
clock pin at the middle of the north edge. The logic draws the same within 0.02 mW, although it
holds about 2,900 more hold buffers; we did not split that further. No power breakdown of the first placement was made, because the
power check extracts routed nets and reports none on a placed layout.

Not covered
-----------

- No record run was made with the two ``tool:`` rows in place; the release run is the first whole
  run with them.
- Mutant 29 is caught only by the install-close bench, which a release run does not count.
