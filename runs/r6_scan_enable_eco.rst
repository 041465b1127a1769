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

The whole sign-off was started with ``--record``. When this record was
written, 27 checks had reported and all had passed, among them electrical (the
34 slew misses of R5 are gone), slack in both modes at every corner, gate-level
simulation of all nine runs on both netlists, equivalence, crossings, power,
IR drop (1.61% on VDD and 1.59% on VSS, at 160 mW), routing, DRC and LVS. The
register comparison with the RTL, the planted faults, the goals and the record
check had not reported, so the run has no verdict yet.
