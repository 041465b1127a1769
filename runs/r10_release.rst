.. ============================================================================
.. r10_release.rst : release run of release 1.1
.. ============================================================================

==========================
R10: release run, 1.1
==========================

Run R10 is the release run of release 1.1. The repository was cloned at
commit cfd26b9 into an empty folder with an empty build folder, and ``make
own-checks picture views view-changes patch-rtl`` rebuilt release 1.0 with the
frozen flow, synthesized the patched RTL, applied the ECO, ran the project's
own checks and wrote the hand-off views of both releases. The checkout was then
brought to commit 9e80a11, which adds only the record of run R9, and ``make
signoff SIGNOFF_OPTIONS=--release`` was run. No layout stage ran again. The
final-netlist proof, the four-state and scan simulations, the SLVT share and
the view comparison, which keep no stamp, ran again and passed.

The final DEF and the layout picture of run R10 are identical to those of run
R9, and release 1.0's final DEF, netlists and SPEF, rebuilt by the frozen flow,
are identical to those built at commit f782d1b.

1. Sign-off lines
=================

The sign-off gave SIGNOFF PASS with the release bars applied: 31 checks
passed, among them ``frozen``, ``goals`` (no moved and no resized cell, the
die area and the three latencies) and ``record``, which found the 16 figures
of ``nulling_engine_eco`` in ``runs/signoff.csv`` equal to those of run R9.
Its lines are listed below.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  macros       11 of 11 items passed, 128 s
    PASS  crossings    3 of 3 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 177 s
    PASS  corners      11 of 11 items passed, 180 s
    PASS  slack        36 of 36 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  frozen       7 of 7 items passed, 216 s
            note: placement: frozen.except allows 43 changes
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  clocks       10 of 10 items passed, 490 s
    PASS  constrained  19 of 19 items passed, 491 s
    PASS  sdc          20 of 20 items passed, 491 s
    PASS  power        3 of 3 items passed, 538 s
    PASS  routing      6 of 6 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 606 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 699 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  rtl          7 of 7 items passed, 1445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 30 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lock check compares the one locked file, the limits. Unlike the
configuration of release 1.0, the configuration of release 1.1 carries a name
of its own (``nulling_engine_eco``), so the lock check does not count the
inclusion of the limits file under its name as a second item.

2. Figures
==========

The figures of run R10 equal those of run R9 (``runs/r9_gap_count_eco.rst``,
section 5). The main ones are listed below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Setup, func, SS                     +19.7 ps
Hold, func, FF                      +11.7 ps
Setup, shift, SS                    +294.1 ps
Routed clock at SS                  298.7 ps insertion, 53.0 ps skew
Port register spread                28.7 ps
Power                               159.9 mW
IR drop                             1.61% (VDD), 1.60% (VSS)
Placed cells                        67,088
ECO                                 62 added, 43 removed, 0 resized, 0 moved,
                                    145 nets rerouted
Coverage                            99.2% of lines, 97.8% of branches
Mutants                             28 of 30, 17 of 20 in control
Latencies                           re-estimate 20,861 (20,863), read-modify-
                                    write 8, restore 3
=================================== ==========================================

3. Views
========

``make view-changes`` compared the views of the two releases by checksum. The
LEF, the pin table, the macro table and the six standalone SDCs are identical.
The netlist, SPEF, GDS and Liberty views changed (integration notes, section
6.5).

4. Not checked
==============

The clone was brought from cfd26b9 to 9e80a11 between the build and the
sign-off, as in run R8. Later commits change documents and records and add
the report target ``make gap-count-slack``, and no input of a build stage or
of the sign-off.

5. Repeat at a later commit
===========================

Run R11 repeated the release in a fresh clone at commit dae6be9 with an empty
build folder, in one ``make signoff SIGNOFF_OPTIONS=--release`` of about 50
minutes on 15 cores. It gave SIGNOFF PASS with 31 checks passed, ``frozen``
and ``record`` (18 of 18) among them, and the same view comparison. Its final
DEF is identical to that of run R10.
