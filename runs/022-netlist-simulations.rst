022 Scan shift and four-state runs on each level's routed netlist
=================================================================

Until now the scan shift and the four-state runs ran only in CI, the first on the flow's
netlist and the second on the RTL. ``make netlist-sims`` now runs both on the routed netlist of
each sign-off level. It was run on the layouts of record, ``build/flow/final.v`` (81,345
instances) and ``build/eco/final.v`` (81,367), with commits 0fce51f and f80d507. The targets come
from ``checks/checks.mk``, which the top Makefile does not include yet, so every make command below
was given ``-f Makefile -f checks/checks.mk``. The machine was shared, with a load of about 7.

Results
-------

=======================================  ===================  ==================  ======
check                                    flow                 ECO                 time
=======================================  ===================  ==================  ======
scan shift, trace and 16 chains          33 of 33 passed      33 of 33 passed     7 to 11 s a level
four-state ``+test=resets``              pass, 6,563 cycles   pass, 6,563 cycles  1.7 to 2.9 s
four-state ``+test=workload``            pass, 4,386 cycles   pass, 4,386 cycles  0.9 to 1.9 s
``make netlist-sims``, both levels       --                   --                  23 to 31 s
``make netlist-sims-faults``             --                   --                  25 to 27 s
=======================================  ===================  ==================  ======

The cycles are those in which the watch judged the six control outputs. Each four-state time
includes the simulator's build of the netlist. The scan shift's build takes 4 to 6 s with the
simulator's Verilator-compatible command. Verilator took 100 and 101 s on the same two netlists,
run side by side, and that is why ``tools/tools.mk`` sets ``SIMS_VERILATOR``. Memory peaked at
about 0.5 GB.

The workload run takes about a second on a netlist, so its traffic was not shortened. Run from X with the watch
armed from time zero, the flow's netlist gave these lines, and none after cycle 18::

   FOURSTATE UNKNOWN cycle 0 at 711: xi_ready is x
   FOURSTATE UNKNOWN cycle 2 at 2133: pay_tdest is x
   FOURSTATE UNKNOWN cycle 18 at 13509: reg_ack is x

The watch arms at cycle 41, after six edges of each clock with its reset low.

Planted faults
--------------

``make netlist-sims-faults`` wrote four copies of the flow's netlist under ``build/sims/faults/``
and passed. Each copy failed its check with these lines:

====================  =============================================================================
copy                  lines
====================  =============================================================================
``chain_cut.v``       ``FAIL trace chain 3: broken after 597 flops from scan_out[3] back``,
                      ``FAIL trace coverage: 17412 of 18012``, ``FAIL shift chain 3: scan_out[3]
                      on clk is stuck at 1``
``chain_swap.v``      ``FAIL trace chain 7: ... departing from it at position 400``. The shift
                      passes, since the length is unchanged
``output_unknown.v``  ``FOURSTATE UNKNOWN cycle 41 at 29862: pay_tlast is z``, then ``FOURSTATE
                      FAIL: 6563 unknown values in 6563 cycles judged`` (resets) and the same in
                      all 4,386 cycles of the workload run
``output_stuck.v``    ``BENCH FAIL 390 errors in test resets`` with ``FOURSTATE PASS``, first
                      ``ERROR cycle 528: payload beat of rx cycle 512 differs``
====================  =============================================================================

Every check that failed exited with 1. The target itself was seen to fail twice. It reported
``MISSED, the check passed`` for an unchanged copy of the netlist given as a fault. For the stuck
copy checked against the unknown-output line it reported ``the check failed (exit 1) without
'FOURSTATE UNKNOWN'``.

``tools/fourstate.sh`` also failed, with exit 1, in each of these cases:

- the simulator not on the path (exit 127, no bench verdict)
- ``FOURSTATE_LIMIT=1`` (exit 124)
- a source folder without the bench files
- a netlist that does not exist
- an unknown test name (``BENCH FAIL``)

The level line was tried with ``build/nvme/final.v``, which does not exist yet, and make stopped
with ``No rule to make target``. The same line with the ECO's netlist and the release 1.1 bench
as it stood in its working tree passed both runs. That bench's ``+test=nvme`` failed on the flow's
netlist (``BENCH FAIL 931 errors``), as expected of logic that does not place FC-NVMe frames.

Not run
-------

- The release 1.1 level, because its netlist had not been built. Its line is in the checks
  notes, section Netlist simulations of each level.
- No row was added to ``runs/runs.csv``, because its columns hold layout figures.
- The four-state runs are judged at the falling edge of ``clk`` only. ``reg_ack`` is not sampled
  on ``reg_clk``, and ``scan_out`` is not judged. With ``-nospecify`` no delay or timing check is
  simulated.
