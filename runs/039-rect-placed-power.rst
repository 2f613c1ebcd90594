039 Power at the first placement, release 4.0 beside release 3.0
================================================================

The sign-off's power check extracts routed nets, and on a placed layout it finds none, so the
workload power of a first placement cannot come from it. ``checks/placed_power.tcl`` (``make
placed-power``) gives a vectorless estimate instead: every net toggles 0.1 times per clock period
with a duty of 0.5, the clocks are ideal at 640 ps, the wires are estimated from the placement with
the extraction's layer values, and the corner is TT. It has no clock tree, no workload activity and
no fixed macro power of the limits, so its total is not comparable with the sign-off's 134 mW; it
sets the two first placements side by side with one method.

Both placements are the flows' ``place.def``, rebuilt from the committed files at 4 threads in
``build/rect/flow`` and ``build/fast/flow`` (commit 55e3c9e's settings, the same placements as runs
036 and 031):

.. code-block:: sh

   make placed-power PLACED_POWER_DEF=build/rect/flow/place.def PLACED_POWER_TABLE=build/power/rect_place.txt
   make placed-power PLACED_POWER_DEF=build/fast/flow/place.def PLACED_POWER_TABLE=build/power/fast_place.txt

==================  ==================  ==================
kind                release 3.0 (L)     release 4.0
==================  ==================  ==================
buffers, inverters  16,418   5.55 mW    16,845   5.83 mW
clock gates         137      5.75 mW    137      5.76 mW
flops               18,074   39.16 mW   18,075   39.30 mW
other logic         32,497   5.09 mW    32,676   5.27 mW
macros (Liberty)    18       120.30 mW  18       120.31 mW
total               175.85 mW           176.46 mW
placed std. cells   65,729              66,322
cell area (run 036) 11,812 um2          11,923 um2
utilization         56.1%               56.2%
==================  ==================  ==================

The rectangle's first placement holds 593 more standard cells, 427 of them buffers and inverters
on the longer receive and install buses (run 036), and draws 0.61 mW more in this estimate, 0.3%.
Each tap cell (5,133 in the rectangle, 4,984 in the L) has no Liberty view and is left out. The
final layouts' workload power at sign-off is 134.20 mW for release 4.0 (run 038) and 134.78 mW for
release 3.0 (run 032).

The script was seen to fail on three bad inputs: a missing DEF (``FAIL placed power:
'build/rect/flow/nothere.def' is no file``), the floorplan's DEF (``holds 58235 unplaced standard
cells and 418 placed ones``) and an activity that is no number.

Not run: an estimate with the workload's activity, which would need the workload simulated on each
placed netlist.
