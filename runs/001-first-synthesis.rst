001 First synthesis and the session count
=========================================

The first synthesis of the real RTL ran at the default ``NUM_SESSIONS`` of 40 on the RTL of commit
1272417 with the session table, ordering unit and top still being written in the work tree. It gave
51,333 cells, 15,890 of them registers, and 19,377 um2 with the 10,861 um2 of macros. The session
table held 10,927 of the registers, about 273 an entry.

::

   Note: [FLOW-040] 51333 cells, 15890 of them registers, area 19377.3; the clock of 711 ps is
   missed by 14 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

A little later, with the RTL moved on, we synthesized it at both ends of the range and at 40 again to
find the cost of one entry:

================  ========  ==========  =========
NUM_SESSIONS      cells     registers   area um2
================  ========  ==========  =========
8                 27,030    7,595       14,961
40                52,210    15,931      19,453
48                59,085    18,015      20,620
================  ========  ==========  =========

An entry costs about 801 cells and 260 registers. Through clock tree and hold repair the 40-session
netlist grew from 51,400 cells to 67,240 standard cells, a factor of 1.31, so 48 sessions give about
77,000 placed instances. That is still below the 85,000 that the plan aims at, so ``NUM_SESSIONS`` is
set to 48, the top of its range. The first full layout at 48 sessions had 78,775 instances after the
clock tree and 82,538 after global routing, without taps and fill.

The ordering unit had only 286 registers in this RTL, so the count will move as it is finished. The
session count should be looked at again once the RTL is frozen.
