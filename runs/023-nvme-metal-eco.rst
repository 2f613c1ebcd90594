023 Release 1.1 metal-only ECO
==============================

``make nvme`` on the kit-update ECO's layout (run 018, rebuilt unchanged from the committed files),
four threads. The stage took about a minute: synthesis of the patched RTL 21 s, the start timing
session, the cut, the routing and timing session, GDS. ``make nvme-equivalence`` then proved the
routed netlist equal to the patched RTL in 30 s.

Where the change lands
----------------------

Release 1.1 accepts TYPE 0x28 beside 0x08. The two values differ in bit 5 only, so the new
candidate test is the old one with that bit read as zero. TYPE is byte 8 of the FC header, which
starts at byte 28 of the first beat, or 32 behind a VLAN tag, so the bit is receive data bit 293 or
325. The parser registers both (``u_parse.rx_data``), and ``u_parse.start_qualified`` keeps the
test's result for the frame.

We first asked the equivalence checker for the difference: the frozen netlist against the patched
RTL ended with no answer after 787 s (exit 2, no relation between the registers), and its diagnosis
named 6,341 points and suspects on ``pay_tkeep[63]``, none of them in the parser. The difference was
therefore found from the netlist itself (``eco/nvme_patch.py``): in the fan-in cone of
``u_parse.start_qualified`` (164 nets), the two registers are set to 0 and every gate pin whose
signal then depends on them alone is a point where the new function differs. There are two, both
already at constant 1 when the bit is 0:

============  =======  ========================================  =========================
gate          cell     old net (signal)                          new value
============  =======  ========================================  =========================
``_066513_``  AND3x1   ``_002486_``, QN of ``rx_data[293]``      1
``_066508_``  AND3x1   ``net8513``, buffered QN of ``rx_data[325]``  1
============  =======  ========================================  =========================

Neither AND3 reaches any register but ``start_qualified`` or any port, so the two pins can be tied
without a copy of either gate.

The patch
---------

The constant comes from cluster 5 of the spare gates: its INVx1 (``spare_5_invx1`` at 22.30,
47.25 um), whose input sits on the cluster's tie-low net, drives the new net ``nvme_high_5`` to
both pins. The gates lie 10.0 and 9.2 um from the cluster's centre. No cell was added, removed,
resized or moved; no other spare was touched.

Routing went through two tries:

==========================================  ==========  =======================  ==================
try                                         nets        changed masks            held masks
==========================================  ==========  =======================  ==================
both old nets and the new net routed anew   3           M1 to M7, V1 to V6       M8, M9, V7, V8
old nets cut at the two pins, new net only  3           M1 to M4, V1 to V3       M5 to M9, V4 to V8
==========================================  ==========  =======================  ==================

In the first try the router laid both old nets again from scratch, up to M7. The stage now cuts
the two vias that landed on the AND3 pins out of a copy of the start DEF (``eco/nvme_cut.py``),
rewires the pins in a router session read from that DEF, and routes only the new net, with the
global router kept below M4. The old nets keep every other wire. The router also took out a 0.1 um
M2 stub of ``net8513`` that met the new net's via, and used M4 for three short hops. The new net is
16.5 um long (M2 8.5, M3 4.4, M4 3.6 um). The router reported no violation.

Layers compared with the start (``build/nvme/masks.txt``, collinear pieces merged):

=======  =======  =====
layer    removed  added
=======  =======  =====
M1       2        3
V1       2        3
M2       4        25
V2       1        13
M3       1        25
V3       0        4
M4       0        6
V4 up    0        0
=======  =======  =====

Timing and drop
---------------

The stage's own timing with the updated kit, both modes, slack in ps:

=====  ======  ===========  ===========  ==========  ==========
mode   corner  setup start  setup after  hold start  hold after
=====  ======  ===========  ===========  ==========  ==========
func   slow    +4.2         +4.2         +21.6       +21.6
func   fast    +141.3       +141.3       +3.3        +3.3
shift  slow    +47.4        +47.4        +21.6       +21.6
shift  fast    +351.9       +351.9       +3.3        +3.3
=====  ======  ===========  ===========  ==========  ==========

The register itself keeps +70.3 ps of setup at SS in func mode and +23.0 ps of hold at FF
(``paths_patch.txt``), and the tied pins carry no timing. A whole trial sign-off on the first try's layout gave 29 checks
passed and only the missing record row: setup +10.1 ps, hold +4.2 ps, drop 2.12%, power
193.52 mW, the kit-update ECO's figures to the last digit but power (+0.0001 mW). The sign-off of
record is run 024.

FC-NVMe runs
------------

The patched bench adds ``+test=nvme``. It runs, each from a restart of both resets, a directed
part (sessions of FC-NVMe exchanges opened, extended, broken and closed, TYPE values one bit from
0x08 and 0x28, one key with both types, aggregation off, with descriptors and counters checked
against lists of their own), a mixed part (FCP and FC-NVMe frames back to back at a start every
second cycle, also callable alone as ``+test=nvme_mixed``) and random traffic in which each
exchange is FCP or FC-NVMe and about 4% of frames carry a TYPE one bit away. The sign-off bench
allows twelve runs, so ``+test=nvme +seed=2`` takes the place of the plain second random seed. In
the simulator, at commit f2d88b9:

===========================================  ===============================================
run                                          result
===========================================  ===============================================
``make nvme-directed``, patched RTL          6 of 6 pass, ``nvme`` and ``nvme_mixed`` included
``make nvme-directed``, release 1.1 netlist  6 of 6 pass
``make nvme-tests-on-1.0``, 1.0 RTL          ``nvme`` and ``nvme_mixed`` fail, the four others pass
``make nvme-tests-on-1.0``, 1.0 ECO netlist  ``nvme`` and ``nvme_mixed`` fail, the four others pass
``make netlist-sims-nvme``                   33 of 33 scan items; four-state ``resets`` and
                                             ``nvme`` pass (18,999 cycles checked)
===========================================  ===============================================

On release 1.0 each run fails at its first FC-NVMe frame, for example ``ERROR cycle 1273:
unexpected descriptor addr=0000000000000000 bytes=85 frames=1``: the frame passes unplaced with a
descriptor of its own. The random part alone also fails on 1.0 (seeds 1 and 2) and passes on 1.1
(seeds 1 to 5). In Verilator, which the sign-off bench uses, the patched bench passed its twelve
runs on the patched RTL in 3.0 s with the workload's five figures unchanged (1000, 500, 1000, 16,
12), and ``+test=nvme +seed=2`` failed on release 1.0's RTL. The target's own check was seen to fail
once, with the patched RTL given in place of release 1.0's: each of the four runs was reported as
not failing.

What was not done
-----------------

- The equivalence checker could not point at the difference, so the pins were found by forcing the
  two registers in the cone. That rests on the argument above, that bit 5 of TYPE reaches the
  candidate test through those registers only; the proof that the result is right is the
  equivalence of the routed netlist with the patched RTL, here and in sign-off.
- The spare gates served a tie-high only. A change that needs logic far from the parser would meet
  the inventory limits given in the integration notes (no spare within 15 um of 61% of the logic).
