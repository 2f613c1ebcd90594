013 Whole sign-off run: SIGNOFF PASS
====================================

The third whole run of the sign-off command repeated run 012 on the same layout (flow and grid of
commit 9a581fd, RTL frozen at 2469cce) with the pending list empty, on five cores, in 35 minutes.
It compared its figures with runs/signoff.csv from run 012.

::

   PASS  slack        42 of 42 items passed, 422 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  gatesim      24 of 24 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 2089 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS caprera_lro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable: frozen (no ECO yet), antenna (the kit has no antenna rules), rebuilt (no committed
views are compared), levels (no hardened block) and faults (no project fault is listed). The figures
lay within 2% of those of run 012. DRC ran the kit's deck on a sample of the die's windows and left
the markers of the rules that stock blocks also break unjudged, and LVS traced metal and vias to
the cells' pins without device extraction, as the command does on ASAP7.
