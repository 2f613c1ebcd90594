018 Kit-update ECO of record
============================

``make eco`` at commit dc22b0f, from a clean checkout, on the layout that the flow rebuilt there
(run 016), with the kit that ``make kit`` derived from the installed platform. The stage ran on
four threads: old-kit timing 21 s, ECO 66 s, GDS 19 s. The same figures came out of a second
checkout on the same commit. Sign-off of both databases is run 017.

Impact of the kit update before repair
--------------------------------------

The signed-off database timed with the old kit and with the updated one, each with its own
extraction, both corners read per mode. Slack in ps; TNS 0 and no slew, capacitance or fanout miss
in every row.

=====  ======  ==========  ==========  ==========  ==========  ==========  ==========
mode   corner  setup, old  setup, new  setup, ECO  hold, old   hold, new   hold, ECO
=====  ======  ==========  ==========  ==========  ==========  ==========  ==========
func   slow    +6.5        +2.3        +4.2        +26.0       +28.2       +21.6
func   fast    +129.2      +127.3      +134.5      +11.2       +11.3       +3.3
shift  slow    +65.0       +47.4       +47.4       +26.0       +28.2       +21.6
shift  fast    +367.9      +352.0      +351.9      +11.2       +11.3       +3.3
=====  ======  ==========  ==========  ==========  ==========  ==========  ==========

The capacitance alone took 4.2 ps of setup at the slow corner in func mode, and 17.6 ps in shift
mode, whose worst ends are the counters' reset paths from ``rst_n``.

What the ECO did
----------------

- Swapped 1,012 banned cells by rule: 280 SLVT scan flops to the LVT flop of the same drive (141
  SDFHx1, 38 SDFHx2, 101 SDFHx4) and 732 XOR2x1 and XNOR2x1 to x2 of the same threshold voltage
  (R 528, L 46, SL 158). Setup then read -43.2 ps on 132 ends, worst
  ``u_session.e_size_q[20]``; the placement-address registers ``u_lookup.lane0_base7`` followed.
- Setup repair with allowed cells: 32 resized, -25.7 ps left on 61 ends.
- Useful skew: 21 BUFx2 on 19 leaf nets ahead of 43 registers whose own paths had 60 ps to
  spare, at most 8 registers a buffer (one buffer ahead of 20 registers broke the typical-corner
  clock slew limit in a trial sign-off, 64.7 ps against 60).
- Setup repair again: 198 resized, +3.6 ps at the end. Hold repair: one buffer, from -2.4 ps at
  ``u_session.close_record[64]`` SI to +4.6 ps in the repair's own estimate.
- Legalized with unchanged cells locked (243 moved), rerouted the 2,351 nets whose pins changed
  or moved, filled, and wrote DEF, GDS, netlist and SPEF.

Totals from the frozen comparison of the stage (``changes.txt``): 994 cells carry their swap
master, 211 resized (18 of them swapped first), 243 moved, 22 added, 0 removed, 2,351 nets
rerouted. The macros, pins and outline are unchanged; the own checks (``make eco-checks``) gave 0
banned cells, 18 macros in place, SLVT 7.1% and utilization 63.1%.

Weak points
-----------

- Hold at the fast corner ends at +3.3 ps, against +11.2 ps on the signed-off database: the
  repair margin is just under zero by design (``ECO_HOLD_MARGIN``), so that hold ends are only
  mended where they miss.
- The spare gates placed by the flow were not needed: every repair found room in the free rows.
