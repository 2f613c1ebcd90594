012 Whole sign-off run with the grid fix, recorded
==================================================

The second whole run of the sign-off command took the layout rebuilt for run 011 (RTL of commit
daf1ece, flow and grid of commit 9a581fd, with the spare gate clusters) in both modes, on six cores,
in 38 minutes, and wrote its figures to runs/signoff.csv with ``--record``.

Every check that judged anything passed, 28 in all. The verdict was still SIGNOFF FAIL, on one item
of our own making: the pending row for the record, written before the first run, covered nothing
once the run recorded its figures, and a row under which nothing fails is itself a failure.

::

   PASS  slack        42 of 42 items passed, 820 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  mutants      2 of 2 items passed, 1850 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row caprera_lro:record: remove the row
   SIGNOFF FAIL caprera_lro (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The row is removed, so the pending list is empty. The run was not repeated before this record was
written, so the design is not yet shown signed off.

==========================  ==================  ==================  ==========
figure                      run 010             run 012             limit
==========================  ==================  ==================  ==========
setup slack (worst mode)    +15.8 ps            +15.4 ps            0
hold slack (worst mode)     +5.5 ps             +3.6 ps             0
IR drop VDD / VSS           5.41% / 4.61%       1.89% / 2.12%       3%
power                       193.3 mW            193.4 mW            none
cell area                   13,112 um2          13,155 um2          none
bench, coverage, mutants    2 runs failing      all pass            all pass
gate-level runs             4 of 24 failing     24 of 24            all pass
==========================  ==================  ==================  ==========

Coverage was 783 of 783 lines and 269 of 269 branches, and the mutants were 29 of 30 over all
modules and 19 of 20 in control logic. DRC ran the kit's deck on a sample of the die's windows, as
the command does on ASAP7, and left unjudged the markers of the rules that stock blocks also break.
