043 Release 4.1's bench catches mutant 27
=========================================

Run 041's mutants check caught 28 of 30 mutants. Mutant 27 forced bit 23 of
``~link_equal | pend_install_q`` to 0, which turns the reason of a break of session entry 23 from
``install`` into ``sequence`` or ``offset``. No run broke a session with a registered install
close in entry 23: the install-order case's third variant put A's session in a low entry.

The case now has a fourth variant that opens 23 other sessions first, checks in the model that
A's session is in entry 23, and then runs the third variant. The session table is unchanged, so
the layout and run 041's sign-off stand.

===========================================================  =========================
run                                                          install run
===========================================================  =========================
mended RTL, simulator (``tools/directed.sh``)                pass
mutant 27 planted by hand                                    FAIL, break of entry 23
release 4.0's RTL                                            FAIL
mended RTL, the twelve runs in Verilator (``tb/run.sh``)     12 of 12 pass
===========================================================  =========================

``signoff run signoff/caprera_lro_rect.toml --only lock,design,bench,coverage,mutants -j 4``::

   PASS  bench        16 of 16 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 578 s

Mutants 29 of 30. Mutant 26 survives: ``read_valid_q`` reset to 1 loads the output register during
and right after a core reset, which changes ``desc_data`` only while ``desc_valid`` is low, where
the interface specification gives it no value (``tb/README.rst``, earlier numbered 25). Lines and
branches stay at 100%, and ``bench_cycles`` is 4532 as recorded. Release 4.1's release run (run 042)
ran on the bench before this change.
