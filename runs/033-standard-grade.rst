033 Release 3.0's layout at the standard grade
==============================================

Release 3.0's layout was timed with release 2.0's constraints, at 711 ps with the absolute port
budgets (320, 390, 285 and 355 ps), to see whether the fast masks also serve the 711 ps grade.
The path record of run 030 ran on the sign-off DEF and the closing ECO's extraction, once without
a period (711 ps) and once at 640 ps as a cross-check against the sign-off record of run 032:

    make path-record FLOW_CPUS=12-14 PATH_RECORD_THREADS=3 PATH_RECORD_DEF=build/fast/final.def \
      PATH_RECORD_SPEF=build/fast/final.spef PATH_RECORD_OUT=build/path-record/fast-711
    make path-record FLOW_CPUS=12-14 PATH_RECORD_THREADS=3 PATH_RECORD_DEF=build/fast/final.def \
      PATH_RECORD_SPEF=build/fast/final.spef PATH_RECORD_PERIOD=640 PATH_RECORD_OUT=build/path-record/fast-640

Both ran on the layout of run 031 (commit 2e7c352), each in four router sessions of one mode and
one corner.

=====================  ==================  ==================  ==================
figure (worst, ps)     at 711 ps           at 640 ps           sign-off at 640 ps
=====================  ==================  ==================  ==================
func setup, SS         +42.43              +9.17               +14.40
func hold, SS          +29.05              +29.05              +28.54
func hold, FF          +10.98              +10.98              +10.49
shift setup, SS        +126.73             +55.73              +69.26
shift hold, FF         +10.98              +10.98              +10.49
=====================  ==================  ==================  ==================

At 711 ps no endpoint of either mode is under +7 ps. The worst func setup end is
``u_lookup.xi_ready``, from ``xi_data`` with the 390 ps budget, and every other one has 50 ps or
more. Hold does not depend on the period, so it is the same at both grades. The release 3.0 masks
therefore meet release 2.0's timing goals at 711 ps with more margin than release 2.0's own layout
(+9.5 ps setup, +14.9 ps hold at sign-off), though with 4.4 ps less hold at FF.

The path record reads setup 5.2 ps worse than the sign-off at 640 ps, and hold about 0.5 ps better.
At 711 ps on release 2.0's layout it agreed with the sign-off within 0.5 ps (run 030). The
difference here comes from the parasitics: the record reads the closing ECO's extraction, and the
sign-off extracts the routed layout itself. We did not run the sign-off at 711 ps on this layout,
so the setup figure at 711 ps above is the record's and likely a few ps low.

Power at the standard grade was not measured. The workload's activity per cycle is the same, so
the Liberty power should scale with the clock, about 63 mW of the 70.3 mW at 640 ps, and the macros'
fixed power is release 2.0's 58 mW.
