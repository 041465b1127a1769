.. ============================================================================
.. r5_grid_and_scan_enable.rst : denser upper grid, scan enable slew
.. ============================================================================

================================================
R5: upper power grid every 10.8 um
================================================

The whole flow was rebuilt at commit 93961a4 with M7 and M8 straps every
10.8 um and M9 straps every 21.6 um, in place of 43.2, 21.6 and 43.2 um, and
the sign-off was run with the configuration of commit 1fe8ac2 (the three
restructured units listed as retimed). The run was stopped after 27 minutes,
once every check but drc, rtl, mutants, faults, goals and record had reported,
because the one failure had been read and its fix was ready.

The static drop now passes on both rails, and the gate-level simulation,
equivalence and crossings pass again. The results that changed are given
below.

============ ============================== =====================================
Check        R4                             R5
============ ============================== =====================================
ir           FAIL, 7.16% VDD, 6.72% VSS     PASS
electrical   PASS                           FAIL, ``slew/func/SS: 34 pins over;
                                            worst u_capture_buffer.u_pilot_gate.
                                            u_cell/SE 0.4601 ns (at most 0.32),
                                            rebuffer298/A 0.451 ns``
slack        PASS                           PASS, final report +14.4 ps setup,
                                            +12.2 ps hold
============ ============================== =====================================

Diagnosis. The worst pins are the SE pins of the clock gates and buffers of
the scan enable tree. ``scan_en`` is held by case analysis in both modes, so
the timer propagates no slew on its tree and the ECO's ``repair_design``
passed it by. The sign-off judges slew on it all the same. With the denser
grid the tree's nets route longer on M2 to M4, and their slew went over the
limit.

Fix. The ECO stage lifts the case analysis on ``scan_en`` for its
``repair_design`` and sets it again afterwards (run R6). The clock report of
this layout gave 323.9 ps of insertion and 41.3 ps of skew at SS, with the port
registers within 13.2 ps of the mean, and the SLVT share of the final netlist
is 13.8%.
