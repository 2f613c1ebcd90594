032 Release 3.0 sign-off record
===============================

The sign-off command ran the whole release 3.0 level on the layout of run 031 and wrote its
figures to ``runs/signoff.csv`` as the level's record:

    signoff run signoff/caprera_lro_fast.toml -j 8 --record

on commit 2e7c352 with ``build/fast`` as ``make fast`` left it (sign-off command 1.6d, 8 threads
on cores 0 to 7, 28 minutes). The last line was
``SIGNOFF PASS caprera_lro_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

Goals
-----

==========================================  ==============  ==============
goal                                        limit           sign-off
==========================================  ==============  ==============
setup slack, every mode and corner          at least 7 ps   +14.4 ps
hold slack, every mode and corner           at least 7 ps   +10.5 ps
power on the workload at TT                 at most 140 mW  134.78 mW
die area, um2                               48,211-48,213   48,212
payload beats per 1000 cycles               at least 1000   1000
frame starts per 1000 cycles                at least 500    500
descriptors per 1000 cycles                 at least 1000   1000
payload latency, cycles                     exactly 16      16
descriptor latency, worst, cycles           at most 22      12
==========================================  ==============  ==============

From the slack check::

    setup/func/SS        0.014399 ns, u_lookup.offset6[6]$_DFF_P_/QN to u_lookup.lane0_base7[57]$_DFF_P_/D
    output_setup/func/SS 0.077122 ns, u_order.out_valid_q$_SDFF_PP0_/QN to desc_valid
    hold/func/SS         0.028541 ns, u_session.match_q[11]$_DFFE_PP_/QN to u_session.g_entry[33].way[1]$_DFF_P_/SI
    setup/func/TT        0.089367 ns, xi_data[22] to u_lookup.xi_ready$_SDFF_PP0_/D

The worst setup end is the lookup's placement sum, one of the classes of run 030, now at +14.4 ps
where the flow's own report gave +8.3 and the closing ECO's +9.2. Hold is worst at FF in both modes
(+10.5 ps), close to the 9 ps that the flow padded to. Shift setup keeps +69.3 ps at SS.

Other figures
-------------

=====================================  =============================================
check                                  result
=====================================  =============================================
IR drop                                VDD 1.72%, VSS 1.13% (at most 3%)
clock tree                             18,092 pins, slew 28.9 ps at TT (at most 60)
port registers against the mean        12.4 ps at FF, 0 of 1,526 over 32 ps
clock latency and skew                 262 ps and 38.5 ps at SS
coverage                               783 of 783 lines, 269 of 269 branches
mutants                                28 of 30 caught (survivors 25 and 29), control 20 of 20
frozen                                 ports, pins, pin order and outline as release 2.0's layout
=====================================  =============================================

Power
-----

``make power-breakdown POWER_LEVEL=caprera_lro_fast POWER_REPORT=build/signoff/caprera_lro_fast``
split the check's 134.78 mW as below. Release 2.0's column comes from a fresh power check of its
layout at 711 ps on the same machine (``make power-report POWER_LEVEL=caprera_lro_respin
POWER_REPORT=build/signoff/power-respin``, 122.20 mW as in its record) and its breakdown. The
design review's estimate for release 2.0's layout at 640 ps was about 135.8 mW.

================================================  ===========  ===========
kind (mW, workload at TT)                         release 2.0  release 3.0
================================================  ===========  ===========
macro clock pins, payload delay (8 x 64x64)       26.07        28.29
macro clock pins, tag (4 x 256x64)                3.97         4.30
macro clock pins, state (4 x 256x128)             2.92         3.17
macro clock pins, reorder buffer (2 x 128x64)     1.47         1.60
other macro power                                 2.54         2.55
flops (18,074)                                    11.28        12.52
clock tree (buffers, inverters, clock gates)      5.71         6.38
logic                                             10.25        11.45
fixed macro power of the limits                   58.00        64.52
total                                             122.20       134.78
================================================  ===========  ===========

Every part but the fixed leakage grows by about the ratio of the clocks (711/640 is 1.11), which
gives 11.39 mW of logic and 6.34 mW of clock tree from release 2.0's figures. Release 3.0 has
3,964 fewer logic cells, most of them hold buffers, and 184 more clock tree cells, and its logic
still draws a little more than that (11.45 mW). We did not split that difference further.

Not covered
-----------

- The antenna check has no rules in the kit, and the DRC deck is the kit's own, as at the other
  levels.
- Mutant 29 survives here and not in release 2.0's record. The RTL and bench are release 2.0's,
  so only the bench's timing at 640 ps differs; the bench is locked and the survivor stays listed.
