Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. They worked concrete cases through it and reported faults with a failing case.
A second round on the plan added the cases R1 to R6. Every fix below is in the plan and
the interface specification. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A two-beat frame's CRC verdict (cycle 6) came before S2 (cycle 7), so a bad frame
       extended its session unflagged and its lock was never cleared.
     - serious
     - One frame-end event E = max(S2, last beat + 5) applies length, verdict,
       End_Sequence and size. The lock runs from S1 to E.
     - bench ``crc``, ``closes``
   * - DR-2
     - A timeout in the cycle of the next frame's S1 let S2 extend a closed entry.
     - serious
     - Lock at S1, aging and install closes of a locked entry wait for E, S2 extends only
       an open entry that is not closing (assertion in ``lro_session``).
     - bench ``closes``, ``ordering``
   * - DR-3
     - A single frame closed behind an open session waited for that session's end.
     - serious
     - Descriptors leave in closing-event order through a common delay point.
     - bench ``ordering``, ``workload``
   * - DR-4
     - A reinstall during traffic made one descriptor span two buffers.
     - serious
     - Install generation in the tag word and the session compare. Install closes of a
       locked entry wait for E.
     - bench ``install``, protocol model
   * - DR-5
     - The table was unknown after reset, a cut install was taken as a header, and the
       kit's OR-write models never cleared valid.
     - serious
     - Own plain-write macro models, a 256-cycle tag clear with ``xi_ready`` low,
       ``xi_first`` framing with cut messages dropped and counted, a sticky reset bit.
     - bench ``resets``, four-state simulation
   * - DR-6
     - The CRC left out the fill bytes, so frames with fill failed.
     - moderate
     - The CRC ends at the byte before the CRC field, from TKEEP.
     - bench ``crc``
   * - DR-7
     - S2 with a 40:1 select, check and write-back came to 886 ps.
     - serious
     - Per-entry compare in S1 and per-entry decision in S2. The select builds descriptors
       only.
     - placed timing at SS (runs 007 to 009), sign-off run 010
   * - DR-8
     - The outline estimate left out halos and most session flops.
     - moderate
     - Estimate of 267 x 178 um with 2 um halos, outline from the first placed netlist.
     - floorplan check
   * - DR-9
     - Way select, r - resume and a 64-bit add did not fit cycle 6.
     - moderate
     - Way select in cycle 5, carry-save forms in cycle 6.
     - placed timing at SS
   * - DR-10
     - Frames of one exchange one cycle apart both allocated an entry.
     - moderate
     - Such a frame breaks the interface contract, passes unplaced and is counted.
     - bench ``contract``
   * - R1
     - An idle session times out at cycle 3 while a two-beat End_Sequence frame of the same
       exchange (cycles 0 and 1) opens a new one. Written at closing time + 7, the new
       descriptor (8) left before the old (10).
     - serious
     - Timeout and install closes are ordered by the cycle in which they change the table.
     - bench ``ordering``, protocol model
   * - R2
     - A timeout acting in the cycle of a matching frame's S1 left the frame in no
       descriptor and a closed entry locked.
     - serious
     - Closes are registered one cycle before they act, S1 ignores an acting entry, and a
       lock set in between defers the close.
     - bench ``closes``, ``protocol``, protocol model
   * - R3
     - A remove closed a session before a frame that had read the old entry opened it
       again, and a reinstall in another way with an equal generation then extended it.
     - serious
     - Way and generation are compared, and the install close acts three cycles after the
       SRAM write, where it also finds a session that such a frame opened.
     - bench ``install``, protocol model
   * - R4
     - Payload kept going to a removed buffer for 44 cycles with no bound given.
     - moderate
     - No byte past the 2112th of a data field is placed, so old placement ends within 64
       cycles of the handshake, which the interface specification states.
     - bench ``install``, ``overrun``
   * - R5
     - Timeouts, breaks and frame ends together came to 1.5 closes per cycle against one
       write per cycle.
     - moderate
     - At most one timeout or install close acts per cycle, and it is held back while a
       frame's descriptor takes the ordering unit's one write of that cycle.
     - bench ``ordering``, assertion in ``lro_session``
   * - R6
     - An asynchronous reset assertion reached synchronous-reset flops inside their setup
       window.
     - moderate
     - Two more flops without asynchronous clear after each reset synchronizer.
     - bench ``resets``, crossings check

Release 1.1
-----------

The release 1.1 change (FC-NVMe data frames as candidates, taken as a metal-only ECO) was reviewed
in the same way, from the requirements, the plan and the interface specification. Going through
all 256 TYPE values showed that "0x08 or 0x28" and "0x08 with bit 5 read as zero" accept the same
two values, so the tied pins carry the 1.1 rule exactly. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1.1-1
     - The sentences on matching across the two types and on counters were not limited to
       release 1.1, so a 1.0 frame with TYPE 0x28 on an installed key could be read as a
       candidate that extends an FCP session.
     - minor
     - The interface specification gives each release's outcome for such a frame.
     - bench ``nvme`` on release 1.0 (``make nvme-tests-on-1.0``)
   * - DR-1.1-2
     - The plan's "one more compare, ORed into the flag" could be read as making every TYPE
       0x28 frame a candidate, whatever its R_CTL, and did not say that the tied pins carry
       the inverse of TYPE bit 5.
     - minor
     - The plan states that only the TYPE term changes, how the bit reaches the flag and why
       the pins are tied high, and names the equivalence proof.
     - ``make nvme-equivalence``, sign-off ``equiv`` and ``rtl``
   * - DR-1.1-3
     - ``ID`` reads the same in both releases, so software cannot tell a 1.0 part, on which
       FC-NVMe exchanges take table ways and are never placed.
     - minor
     - No register may be added; the specification and the integration notes say that the
       release comes from the part's hand-off database.
     - integration notes, section Release 1.1
   * - DR-1.1-4
     - A stray frame of the other type on an installed key is placed in that exchange's
       buffer in 1.1, where 1.0 passed it unplaced.
     - none
     - TYPE is not kept with an exchange and no state may be added; the behaviour is stated
       in the specification and the integration notes.
     - bench ``nvme`` (one key with both types)

Release 2.0
-----------

The release 2.0 respin (release 1.1's function with the macro clock gates, built anew on the
updated kit) was reviewed in the same way, from the requirements, the design plan and the
interface specification, before its layout was signed off. The review also worked the cycle-4
SRAM read with a clock-gate offset (about 460 ps of slack remain) and the room for the gates and
spare clusters in the fixed outline, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-2.0-1
     - The power goal was set before any breakdown of the block's power. Worked from the
       workload at full rate throughout, gating saved 22.7 to 30.3 mW and left 4.2 mW for all
       that the respin adds (the gates, the spare cells, the raised wire capacitance).
     - serious
     - The breakdown of release 1.0's flow layout comes first: ``power_mw`` 193.14, of which
       the macros' clock pins take 105.94 mW. Gating every macro clock by its access is
       estimated to save 71.5 mW, to about 121.6 mW. The goal is at most 140 mW, a goal of the
       level's locked limits, which no single group's gating meets.
     - run 025 (``make power-breakdown``), the respin's sign-off power check (run 027)
   * - DR-2.0-2
     - A metal ECO that needs one state bit takes the nearest spare flop. A flop without scan
       cannot join a chain by a metal change, so the block would ship a flop outside scan, and a
       clock pin that was no sink when the tree was built hangs unbalanced on a leaf, against the
       hold margin kept for ECOs.
     - serious
     - Every spare cluster holds the design's mux-D scan flop with ``D`` tied low, stitched
       into a chain and clocked from the tree. An ECO rewires only ``D`` and ``Q``.
     - ``make netlist-sims-respin`` (scan shift through every chain with the spare flops in),
       ``make respin-spare-inventory`` (every spare flop's chain, tie and clock leaf)
   * - DR-2.0-3
     - A mutant that holds a macro clock enable high changes only power, and the locked
       testbench cannot gain a test for it. A mutant that stops a needed clock corrupts data
       that the tests check.
     - moderate
     - The mutants check runs on the respin's RTL. A survivor in the new RTL is answered by an
       assertion in the power patch or a bench file of its own, never by an edit of a locked
       file, or else listed. ``respin/power_clocks.py`` holds every macro clock pin to a gate
       on the enable that the pin already has, and the bench files to release 1.1's.
     - mutants check of the respin level (``make quick-respin``), ``make respin-src``
   * - DR-2.0-4
     - A respin that routed with +2 ps of setup, +3 ps of hold, logic 45 um from a spare cluster
       and overflow absorbed by detailed routing would have passed the locked limits. Release
       1.0 has hold +4.2 ps after the kit-update ECO and logic 114.5 um from a cluster.
     - serious
     - Setup and hold slack of at least 7 ps are goals of the level's locked limits. Global-route
       overflow 0 and every logic cell within 30 um of a cluster are project checks that fail
       above their bound, and are listed as open until they pass.
     - the sign-off goals (run 027), ``make respin-checks`` (``flow_results.py --level respin``
       and the spare inventory)

Where the findings stand on the layout of run 026 and its sign-off record, run 027:

- DR-2.0-1. Closed. Run 025 is the breakdown before the respin: 193.14 mW, and about 121.6 mW
  estimated with all four groups gated. The respin's sign-off record (run 027) gives ``power_mw``
  122.20 against the goal of at most 140 mW. The breakdown after (``make power-breakdown
  POWER_LEVEL=caprera_lro_respin POWER_REPORT=build/signoff/caprera_lro_respin``) puts the macro
  clock pins at 34.43 mW, from 105.94 mW, as run 025 estimated. Flops, clock tree and logic rose
  by 0.57 mW together.
- DR-2.0-2. Closed. ``make netlist-sims-respin`` traced all 18,070 scan flops and shifted every
  chain through its recorded length with the 58 spare flops in it (33 of 33 scan items).
  ``make respin-spare-inventory`` found 58 clusters with all nine kinds, and every spare flop on a
  ``clk`` chain, with ``D`` tied low in its own cluster and its clock 7 to 9 buffers below ``clk``.
- DR-2.0-3. Closed. The mutants check of ``make quick-respin`` caught 29 of 30 mutants in the
  default draw and 20 of 20 in the control logic. The survivor is mutant 25 (``read_valid_q``
  reset to 1 in ``rtl/lro_order.sv``), which survives release 1.0's bench in the same way, and no
  mutant in the lines of the power patch survives. In the second draw (``--seed 2``) the one
  mutant on a net that the patch adds, the gated clock of a tag SRAM stuck at 0, is caught by the
  contract run. The testbench notes list the survivors.
- DR-2.0-4. Open for global-route overflow. The global route ends with 2 tracks of overflow
  (the Total line of its final congestion report, on M6), on two gcell edges at the pin edge of
  payload-delay slice 2 (x = 62.7 to 63.3 um, y = 12.5 to 14.8 um, 7 tracks used of 6), against 36
  in release 1.0. ``make respin-checks`` reports it OPEN under the row ``respin_overflow`` of
  ``signoff/pending`` and never counts it as passed. Its other items pass: every logic cell lies
  within 24.9 um of a cluster and detailed routing ends with 0 violations. The slack goals are met:
  the sign-off record gives setup +9.5 ps (mode ``func`` at SS) and hold +14.9 ps (both modes at
  FF), against 7 ps.

Release 3.0
-----------

The release 3.0 speed grade closes release 2.0's function at a core period of 640 ps, ten times
the 156.25 MHz reference, in the same outline and with the same pins, LEF abstract and cycle
counts. It was reviewed in the same way, from the requirements, the design plan and the level's
locked limits. The review also worked the port budgets as shares of the period (about 289, 351,
257 and 320 ps), the register-port crossings at a bound of 640 ps, scan shift, hold at FF, the
cycle-4 SRAM read (about 389 ps of slack), the locked bench at 640 ps and IR drop at 140 mW
(about 1.8%), and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The plan had no area budget. Release 2.0 reads 63.8% in the floorplan check against
       63% +/- 1, and one point is about 210 um2, so the cells in the fixed outline can grow by
       only about 40 um2 (about 580 BUFx2) before the check fails. Every lever of the speed grade
       adds area (upsizing, buffers, retimed registers, and SLVT cells that worsen hold at FF), and
       release 2.0's closing ECO alone added 1,757 hold buffers. A layout whose cells grow by 1%
       reads about 64.4% and fails.
     - serious
     - The plan gains an area budget. Timing is closed first by Vt swaps, which keep the
       footprint. Every upsizing or buffer is paid for by area recovered on paths with slack, and
       the closing ECO pads hold to the locked margin only. The first synthesis and placement at
       640 ps measure cell area and power before the timing patch is written.
     - the floorplan check (``checks/floorplan_check.py``) in ``make fast-checks``, and the
       area table of run 031
   * - DR-16
     - Sign-off power is the Liberty power at the workload's activity plus the fixed macro power of
       the limits. The macros are accessed as often per cycle at 640 ps as at 711 ps, so their fixed
       power rises with the clock. Kept at its 711 ps figures (58 mW for the 18 macros), the goal
       was about 6.5 mW looser than the plan meant, and a layout drawing about 138 mW would have
       passed.
     - moderate
     - The level's limits scale each macro's fixed power by 711/640, rounded up (5.56 mW a
       256x128 macro, 3.34 mW a 256x64 and a 128x64 two-port, 2.78 mW a 64x64 two-port), which
       gives 64.5 mW for the 18. The goal stays at most 140 mW. Scaling release 2.0's Liberty
       power of 64.2 mW by the same ratio estimates its layout at about 135.8 mW at 640 ps, which
       leaves about 4 mW for upsizing, buffers and the clock tree.
     - the fast level's power check in sign-off and its breakdown (``make power-breakdown
       POWER_LEVEL=caprera_lro_fast``), run 032
   * - DR-17
     - The first draft of the limits set setup and hold at 6.4 ps or more, 1% of 640 ps. Hold
       does not shrink with the period, and neither does the delay that a metal ECO adds when it
       rewires a spare flop or gate. A layout with +6.5 ps of hold would have passed where release
       2.0's goal fails it.
     - moderate
     - Both goals stay at least 7 ps, as in release 2.0.
     - the fast level's setup and hold goals at sign-off (``setup_slack_ns`` and
       ``hold_slack_ns``), run 032

Where the findings stand on the layout of run 031 and its sign-off record, run 032:

- DR-15. The layout reads 62.9% in the floorplan check (13,242 um2 of cells), 0.9 points below
  release 2.0. Padding hold to 9 ps in place of 14 saved 5,600 hold buffers, which paid for the
  cells that the router's higher effort added to the logic. No Vt swap or upsizing had to be paid
  for by recovered area. A power breakdown of the first placement was not run.
- DR-16. The power check gives 134.78 mW, 64.52 mW of it the scaled fixed power of the macros,
  against the estimate of about 135.8 mW for release 2.0's layout and the goal of 140 mW.
- DR-17. The sign-off gives setup +14.4 ps and hold +10.5 ps, both above 7 ps at every mode and
  corner.

Release 4.0
-----------

Release 4.0 lays release 3.0's function and speed grade out in a rectangle 268.92 um wide between
the MAC above it and host write below it. Its sources, testbench, constraints, port budgets, cycle
counts and goals are release 3.0's, and its outline, pins, macro plan, power grid, bumps, abstract
and timing views are new. The findings below were raised against the plan and the locked limits of
the level before its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - A first outline of 268.92 x 133.38 um took the L's deduction for macros and halos
       (13,174 um2). In the rectangle the lookup group touches two core edges where it touched
       three, so its halos cost about 160 um2 more whole in a corner and about 330 um2 split, and
       the outline would read 63.6% to 64.2% before any repair buffer.
     - serious
     - The width stays 268.92 um and the height is taken from the first placement in whole rows
       nearest 63%, inside 133.11 to 135.27 um.
     - the floorplan check on the first placement and on the final layout, the outline goals at
       sign-off, run 036
   * - DR-19
     - Tags against one side and states against the other put the state channels 178 to 221 um
       from the tag channel, about 70 to 100 ps more wire on the cycle-5 compare and select, with
       the RTL frozen. Four state SRAMs in a column also need 336 um of a 129 um core.
     - serious
     - The lookup group stays whole as in release 3.0, against the north and west core edges,
       with ``xi_*`` over it. Payload runs down the east half and control down the west.
     - the first placement's path record (run 036) and the setup goal at sign-off
   * - DR-20
     - The own checks passed release 2.0's configuration to the floorplan check, which would have
       measured the rectangle against the L's outline, looked for a notch and held its pins to the
       L's sides.
     - serious
     - The check reads each level's configuration with its includes, outline and pin plan
       (``PIN_PLAN``), keeps the L's rules at the five earlier levels, and fails the L's layout
       against the rectangle's settings.
     - ``make rect-checks``, ``tests/test_floorplan_check.py`` and the failing run in
       ``checks/README.rst``
   * - DR-21
     - With ``clk`` and ``rst_n`` at the split between ``rx_*`` and ``xi_*`` the farthest flop is
       about 345 um away, at mid-edge about 263 um, against 221 um in the L, and the shift mode's
       reset path kept only +69.3 ps in release 3.0.
     - moderate
     - Both pins stand at the middle of the north edge and the reset tree starts near the core
       centre.
     - the shift mode's setup at sign-off
   * - DR-22
     - With only the area locked, any rectangle of that area would pass, and the frozen table
       keeps only the ports.
     - moderate
     - Width and height are locked as goals beside the area.
     - the level's goals ``die_width_um``, ``die_height_um`` and ``die_area_um2``
   * - DR-23
     - The plan called the ports' timing views release 3.0's, but the Liberty and SPEF of the
       hand-off are written from the new layout, so port arcs and clock latency move.
     - moderate
     - The budgets stay, and the integration notes hand over new views with the new abstract.
     - ``make handoff`` at the rectangle's database
   * - DR-24
     - CI ran its steps one after another and took about 54 minutes with five levels, and a sixth
       level's flow adds about 20.
     - moderate
     - The levels' flows and checks run side by side within the cores.
     - a timed CI run from a clean clone with an empty HOME, in the README

Where the findings stand on the layout of run 037's chosen settings and its sign-off record, run 038:

- DR-18. Closed. The first placement at 495, 497 and 499 rows (run 036) gave 56.2% to 57.0% in the
  floorplan check, and with release 3.0's growth from first placement to final layout (1.121) 499
  rows came nearest 63%. The outline is 268.92 x 134.73 um, and the final layout reads 63.2%
  (13,405 um2 of cells in 21,220 um2), inside the goal of 63 +/- 1%.
- DR-19. Closed. The lookup group stands whole in the north-west corner. The first placement's path
  record (run 036) read the lookup's own paths at -1.57 ps with ideal clocks, against -42.73 ps in
  release 3.0's first placement, and the sign-off's worst setup is +9.2 ps, from ``xi_data`` into
  ``u_lookup.xi_ready`` (run 038).
- DR-20. Closed. ``make rect-checks`` passes the rectangle's layout against ``rect/config.mk``
  (40 of 40 floorplan items), the five earlier levels keep the L's rules, and the check fails
  release 3.0's layout against the rectangle's settings (``tests/test_floorplan_check.py``).
- DR-21. Closed. ``clk`` and ``rst_n`` stand 1 um either side of the middle of the north edge, and
  the core reset's synchronizer and bypass are fixed at the middle of the core. The shift mode's
  setup at sign-off is +107.0 ps, against +69.3 ps in release 3.0 (runs 032, 038). The first
  layout, with the reset cells placed by the placer at the east edge, had missed by 122.8 ps
  (run 037).
- DR-22. Closed. The goals name the sign-off's figures ``die_width_um`` and ``die_height_um``, and
  release 4.1's sign-off passes both on the same outline, 268.92 um and 134.73 um (run 041). Release
  4.0's sign-off, whose goals named ``width_um`` and ``height_um``, found no figure for them
  (runs 038, 040).
- DR-23. Closed. ``make handoff-rect`` writes new Liberty, SPEF, netlist, GDS, SDC and abstract
  views from the rectangle's layout and passes its 21 items and the plan check's 14; the
  integration notes, section Release 4.0, hand them over.
- DR-24. Closed. CI runs in lanes side by side and passed in 1406 s from a clean clone with an
  empty HOME, held to 10 of 15 cores (README, section Building and testing).

Releases 4.1 to 4.3
-------------------

Release 4.1 is release 4.0 with the install close of the session table mended, release 4.2 is
release 4.1 with the companion close, and release 4.3 is release 4.2 with the held close mended.
Each was laid out anew with release 4.0's flow, outline and macro plan. DR-25 was found after
release 4.0 and DR-26 after release 4.1, each with two failing cases, and DR-28 after release 4.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - An install close waited without bound while frames handed descriptors over, for example
       one-beat frames two cycles apart that open and close sessions. A frame of the 128th
       install of a way and set extended the replaced session across two host buffers, and the
       descriptors of a later install left ahead of the replaced session's.
     - serious
     - A session with a registered install close is never continued. A frame takes the session of
       its own way and set first and breaks a replaced one at S2, also when it bypasses the table.
       A close waits only for hand-overs, within 4 x NUM_SESSIONS + 8 cycles.
     - the install run's five cases, ``make rect-tests-on-4.0``, the reference model's release
       4.1 cases and the protocol models (CE-11 to CE-15)
   * - DR-26
     - An exchange moved to another way of its set, by a second install or by a remove and an
       install, while its session at the old way was open and a replaced session waited at the
       new way. Its next frame broke the replaced session only, so the old way's session left
       after the descriptors of the exchange's later frames.
     - serious
     - Release 4.2. The frame also closes the session of its key at the old way at its S2 + 1
       (the companion close), reserved from S1 on. A frame of at most three beats, whose E is its
       S2, holds its own session's close at E back as a pending close with its reason (the held
       close). A frame hands over at most three descriptors (a break, a companion close and a
       close at E, when it has four beats or more), and the bound of DR-25 covers such frames
       and the held closes.
     - the install run's cases "second way", "key in two ways" and "moved exchange",
       ``make rect-tests-on-4.1``, the reference model's release 4.2 cases and the protocol
       models
   * - DR-28
     - A frame whose S1 fell in S2 + 1 of a companion frame of its exchange with E = S2 continued
       that frame's session although its close was held, so one descriptor covered both frames
       with reason size and lost a CRC error or End_Sequence.
     - serious
     - Release 4.3. The continue condition also excludes the held close taken in that cycle, so the
       frame breaks the session with the held reason and flags.
     - the install run's case "behind a held close", ``make rect-tests-on-4.2``, the reference
       model's release 4.3 cases and the protocol models (CE-21)

Where the findings stand on the layouts and sign-offs of runs 041, 044 and 046:

- DR-25. Closed. The bench's twelve runs pass on the mended RTL and its netlists, and the install
  run fails on release 4.0's RTL and release 3.0's routed netlist in each of its five cases. The
  longest install close wait in the bench is 93 cycles, against the bound of 200. Release 4.1
  signs off with setup +8.5 ps, hold +10.1 ps and 62.7% utilization.
- DR-26. Closed by release 4.2 (run 044). The install run's "key in two ways" and "moved
  exchange" cases and the second way case pass on release 4.2's RTL and routed netlist and fail on
  release 4.1's session table (``make rect-tests-on-4.1``). The reference model checks the order of
  each exchange over eight random seeds, which fail it as release 4.1, and the protocol models hold
  the order per exchange. Release 4.2 signs off with setup +13.2 ps, hold +11.3 ps and 64.3%
  utilization, over the floorplan check's band.
- DR-28. Closed by release 4.3 (run 046). The held close case passes on release 4.3's RTL and
  routed netlist and fails on release 4.2's session table in its six fault variants. Release 4.3
  signs off with setup +16.3 ps, hold +10.1 ps and 62.6% utilization.

