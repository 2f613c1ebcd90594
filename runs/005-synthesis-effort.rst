005 Synthesis effort
====================

Placed timing at the slow corner missed the target of -36 ps by 46 ps after a synthesis at medium
effort, on deep session and lookup logic. Synthesis at a higher effort searches longer for faster
forms of the same logic. We built the RTL of commit 2469cce at 48 sessions three times, each through
placement with the same floorplan:

========  ========  ==========  ============  ==========  =========  ==========
effort    synth s   cells       placed        WNS ps      TNS ps     hold ps
========  ========  ==========  ============  ==========  =========  ==========
medium    9         59,499      65,876        -81.8       -1,785     -6.5
high      24        57,124      63,739        -47.6       -1,683     -3.3
max       59        57,838      64,291        -54.2       -442       -5.9
========  ========  ==========  ============  ==========  =========  ==========

High effort gave the best worst slack and the fewest cells for less than half the time of max, so it
is now the default (``SYNTH_EFFORT`` in ``tools/tools.mk``). Each figure comes from one placement, and
placements of one netlist scatter by a few percent of the period, so the gap between high and max is
within that spread. The worst paths stay the same RTL paths as before, so the rest of the gap to
-36 ps lies with the RTL.

The whole flow then ran again at high effort:

=========  ========  =========  ========  ==========  ============  ===========
stage      WNS ps    TNS ps     hold ps   cell area   instances     utilization
=========  ========  =========  ========  ==========  ============  ===========
place      -47.6     -1,683     -3.3      11,527 um2  63,739        56.3%
cts        +4.7      0          +9.1      12,776 um2  76,280        62.4%
grt        -11.7     -11.7      +10.0     13,047 um2  79,316        63.7%
=========  ========  =========  ========  ==========  ============  ===========

Global routing left 42 gcell edges over capacity, and detailed routing ended with no violation of the
router's rules. The outline of 267.30 by 178.20 um still gives the
nearest utilization to 63% after the clock tree. The flow's final report, with its own extraction,
read -0.47 ps of setup slack after routing. Sign-off did not run on this layout.
