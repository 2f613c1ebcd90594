004 First full layout and the outline
=====================================

This run took the RTL of commit 2469cce at ``NUM_SESSIONS`` 48 from synthesis to a routed database
and GDS with the flow of the work tree, on four threads. Synthesis gave 59,499 cells, 18,016 of them
registers. All 18,012 registers without an asynchronous reset became scan flops in 16 chains (15 of
1,197 or 1,183 on ``clk``, one of 70 on ``reg_clk``). The four reset synchronizer flops have no scan
twin and stay as they are.

=========  ======  =============================================================
stage      time s  result
=========  ======  =============================================================
synthesis  9       59,499 cells
floorplan  14      18 macros, 1,611 pins, taps, grid, scan flops
place      32      WNS -81.8 ps, TNS -1,785 ps
cts        53      WNS +10.0 ps, hold +9.7 ps
grt        19      84 gcell edges over capacity, WNS +5.7 ps, hold +9.6 ps
route      22      0 violations
final      31      database, DEF and GDS
=========  ======  =============================================================

Instance counts take every placed cell but taps, fill and decap, macros included: 65,876 after
placement, 78,775 after the clock tree and 82,538 after global routing. The earlier records counted
only plain logic cells and macros, which leaves out about 650 tie cells.

Outline
-------

The plan's figure of 13,000 um2 for the cells counts the clock tree, hold and repair buffers, so the
outline is sized by the cell area after the clock tree and its repair, 13,019 um2 without taps. At
63% that needs 20,665 um2 of rows. The macros (10,861 um2) sit flush with the core's edges and with
each other's backs, so their 2 um halos take only 2,475 um2, and the core must be 34,000 um2.

The core is the die less 2.16 um (8 rows) on every edge, the notch's edges included. For a die of
W by H with W = 1.5 H and m = 2.16 um, the L core is

   (W - 2m)(H/2 - 2m) + (W/2 - 2m)(H/2),

which grows by about 390 um2 per um of H near H = 178 um. H/2 has to be a whole number of rows and
W/2 a whole number of sites, so H moves in steps of 1.08 um. H = 178.20 um, W = 267.30 um is the
nearest step, with a core of 33,819 um2 and 20,482 um2 of rows. The steps on either side give 64.9%
(H = 177.12 um) and 62.3% (H = 179.28 um) after the clock tree.

=====================  ===========  ============
stage                  cell area    utilization
=====================  ===========  ============
placement              11,763 um2   57.4%
clock tree             13,019 um2   63.6%
global route, final    13,350 um2   65.2%
=====================  ===========  ============

H/2 = 89.1 um holds a state SRAM (84 um) with its two halos (88 um). The outline follows the RTL, so
it is derived again at RTL freeze.

Placed timing
-------------

Placed timing at the slow corner misses the target of -36 ps by 46 ps. The worst paths are the
session table's close record and the lookup's close handling, which are RTL paths:

::

   u_session.e_close_q[27]$_SDFF_PP0_/QN  u_session.frame_session_q$_DFFE_PP_/D   -81.83
   u_lookup.word[48]$_DFF_P_/QN           u_lookup.close_way[0]$_DFFE_PP_/D       -75.39
   u_lookup.word[48]$_DFF_P_/QN           u_lookup.written$_SDFF_PP0_/D           -68.11
   u_lookup.word[48]$_DFF_P_/QN           u_lookup.close_set[0]$_DFFE_PP_/D       -65.01
   u_session.e_close_q[27]$_SDFF_PP0_/QN  u_session.frame_matched_q$_DFFE_PP_/D   -64.62
   u_lookup.word[48]$_DFF_P_/QN           u_lookup.xi_ready$_SDFF_PP0_/D          -61.82

The clock tree step repairs these, so the tree and global route meet setup with 10.0 and 5.7 ps to
spare, but that repair spends area that the kit update will want. ``build/flow/place_timing.txt``
lists the worst 40 paths of each group.

Not checked
-----------

The sign-off command did not run on this layout, so neither its extraction, its port budgets nor its
DRC deck has judged it. Timing here comes from the flow's own estimates (placement parasitics, then
global routes). The grid's drop was only estimated by the flow's final report with its own sources
(42 mV on VDD at the fast corner's 0.77 V), not at the bumps. The flow's analysis also found four
SRAM supply pins with 3.6% of their metal unreached, at the joint of the stacked tag SRAMs.
