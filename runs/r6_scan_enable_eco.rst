.. ============================================================================
.. r6_scan_enable_eco.rst : ECO of the scan enable tree
.. ============================================================================

=====================================
R6: scan enable tree repaired by ECO
=====================================

The flow was rebuilt at commit 36b6e77, in which the ECO stage on the routed
database lifts the case analysis on ``scan_en`` for its ``repair_design``. The
repair found 17 slew violations (15 in R5), resized 15 cells and inserted 3
buffers. The final report gives +14.4 ps of setup slack and +12.2 ps of hold
slack.

The whole sign-off, run with ``--record``, gave SIGNOFF PASS: 29 checks
passed, and frozen, antenna, rebuilt, levels and record had nothing to judge.
Electrical passes (the 34 slew misses of R5 are gone), as do slack in both
modes at every corner, gate-level simulation of all nine runs on both
netlists, equivalence, the register comparison with the RTL (with the three
restructured units listed as retimed), crossings, power (160 mW), IR drop
(1.61% on VDD and 1.59% on VSS), routing, DRC, LVS, mutants and the planted
faults.
