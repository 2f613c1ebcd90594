027 Sign-off record of the release 2.0 level
=============================================

``signoff run signoff/caprera_lro_respin.toml --record -j 10`` on the layout of run 026 (commit
af68166's files with ``build/respin`` built by ``make respin``) gave SIGNOFF PASS and wrote the
level's 19 figures into ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        11 of 11 items passed
   N/A   record       19 figures were written
   SIGNOFF PASS caprera_lro_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An attempt before it stopped in every layout check: the sign-off tools' DEF reader refused the soft
partial placement blockage over the session table (DEFPARS-6543). ``respin/sign_off_def.py`` now
leaves that blockage out of the sign-off DEF; it steers placement only, and no shape changes.

==================================  ==============  ====================  ====================
figure                              2.0 goal        release 1.1           release 2.0
==================================  ==============  ====================  ====================
setup slack, worst mode and corner  at least 7 ps   +10.1 ps              +9.5 ps (func, SS)
hold slack, worst mode and corner   at least 7 ps   +4.2 ps               +14.9 ps (FF)
shift mode setup at SS              --              --                    +180.8 ps
power on the workload at TT         at most 140 mW  193.52 mW             122.20 mW
IR drop                             at most 3%      2.04% VDD, 2.12% VSS  1.57% VDD, 1.02% VSS
cell area                           --              13,159 um2            13,436 um2
synthesized cells                   --              --                    58,005
==================================  ==============  ====================  ====================

The power of this layout by kind, from ``make power-breakdown POWER_LEVEL=caprera_lro_respin
POWER_REPORT=build/signoff/caprera_lro_respin`` (the same script as run 025), in mW:

==========================================  ============  ============
kind                                        release 1.0   release 2.0
==========================================  ============  ============
macro clock pins, payload delay             60.53         26.07
macro clock pins, tag                       15.13         3.97
macro clock pins, state                     15.13         2.92
macro clock pins, reorder buffer            15.13         1.47
other macro power                           2.53          2.54
flops                                       11.17         11.28
clock tree (clock gates included)           5.56          5.71
logic                                       9.94          10.25
fixed macro power of the limits             58.00         58.00
total                                       193.14        122.20
==========================================  ============  ============

The gated macro clocks take 34.43 mW where 105.94 mW were, 71.5 mW less, as run 025 estimated from
the enable duties. The 28 clock gates, the spare cells and the raised wire capacitance add 0.57 mW
elsewhere. The power figures rest on the macros' Liberty and the fixed macro power of the limits,
and the activity comes from a run without cell delays, so glitch power is left out.

Not judged by this run: the level's global-route overflow (2 tracks, open) and spare reach, which
the project's own checks report (run 026).
