.. ============================================================================
.. r7_closure.rst : closure run on the frozen outline
.. ============================================================================

=====================================
R7: closure run on the frozen outline
=====================================

Run R7 is the closure run of the block on the frozen outline. The repository
was cloned at commit 72862cb into an empty folder, with an empty build folder,
and ``make signoff SIGNOFF_OPTIONS="--record --release"`` rebuilt every stage
from RTL to GDS, ran the project's own checks on the final layout and wrote the
hand-off views. The sign-off then refused the two options together, since a
release compares its figures with the record. ``make signoff
SIGNOFF_OPTIONS=--record`` was run next in the same checkout. No stage was
rebuilt, and only the final-netlist proof and the four-state and scan
simulations, which keep no stamp, were run again.

The sign-off gave SIGNOFF PASS with 29 checks passed, and ``goals`` passed with
``die_area_um2`` at 61,126 um2 (at most 61,126). Frozen, antenna (the kit has no
antenna rules), rebuilt and levels had nothing to judge, and the record was
written to ``runs/signoff.csv`` and not compared.

1. Sign-off lines
=================

The lines of each check group are listed below as the sign-off printed them.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  macros       11 of 11 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  crossings    3 of 3 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  electrical   13 of 13 items passed, 375 s
    PASS  corners      11 of 11 items passed, 383 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  routing      6 of 6 items passed, 766 s
    PASS  power        3 of 3 items passed, 770 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  exceptions   3 of 3 items passed, 994 s
    PASS  constrained  19 of 19 items passed, 995 s
    PASS  clocks       10 of 10 items passed, 995 s
    PASS  sdc          20 of 20 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  rtl          7 of 7 items passed, 1937 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 52 s
    SIGNOFF PASS nulling_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed in the same checkout, on the final layout:
four-state simulation of the final netlist, scan shift through all eight
chains of 1,468 flops, SLVT share (11.7%, at most 35%), the floorplan and scan
target check, the timing coverage check, the clock report of the placed and
the routed tree, the trunk layer report, bus slack (64 segments at both
corners), the worst path report, utilization (53.73%, at most 70%) and the
proof of the final routed netlist against the RTL (``PASS equivalence of
build/final/nulling_engine.v and the RTL``).

2. Before and after
===================

The figures of R6 and R7 are compared below. Slacks are the sign-off's unless
marked as the flow's final report.

==================================== ================= =================
Item                                 R6                R7
==================================== ================= =================
Setup slack, func, SS                +20.1 ps          +19.7 ps
Hold slack, FF                       +11.5 ps          +11.7 ps
Hold slack, SS                       +29.9 ps          +30.4 ps
Flow final report, setup and hold    +14.4, +12.2 ps   +13.8, +12.2 ps
Routed insertion, SS (latest)        313.1 ps          298.7 ps
Routed skew, SS                      53.8 ps           53.0 ps
Routed insertion and skew, TT        248.4, 41.0 ps    230.1, 40.1 ps
Routed insertion and skew, FF        215.1, 34.0 ps    194.4, 33.2 ps
Port register spread, SS (sign-off)  not read          28.7 ps (at most 45.5)
Trunk wire at the rule, M6 and M7    0 and 0 um        198.7 and 57.6 um
Cell area                            10,096.5 um2      10,078.3 um2
Utilization                          53.76%            53.73%
Wire length                          790,923 um        783,594 um
Power (TT, workload)                 160.1 mW          159.9 mW
IR drop, VDD and VSS                 1.61%, 1.59%      1.61%, 1.60%
RTL comparison, next states proved   not comparable    10,539 of 11,744
Lines and branches covered           99.0%, 95.5%      99.2%, 97.8%
Mutants caught, all and control      28/30, 17/20      28/30, 17/20
==================================== ================= =================

The R6 routed clock figures and trunk lengths were read in the same way
(``make clock-final``, ``scripts/trunk_layers.py``) from R6's final layout.
R6 listed three whole units as retimed, so its register count is not
comparable. The bench of R7 holds twelve runs against nine in R6.

3. Findings
===========

3.1 Clock trunk layer
---------------------

R6 asked for the trunk rule (twice the width and spacing) on M7 only. M7 runs
north-south in this kit, and the trunk's long run goes east along the spine,
so the router drew it on M6 at the default width. The rule's width of
0.064 um is also not in the width tables of M6 and M7 (0.032, 0.16, 0.288 um
and up), so the router tapered every piece of it, M7 included, to the default
width. The trunk of R6 was 198.2 um on M6 and 58.2 um on M7, all at the
default width.

R7 draws the rule 0.16 um wide at twice the spacing on M6 for the east-west
run and on M7 for the north-south legs (specification, section 9). The
routed trunk has 198.7 um on M6 and 57.6 um on M7 at the rule, and 2.3 um
tapered at the pin. The routed insertion at SS fell from 313.1 to 298.7 ps,
which leaves 51 ps to the 350 ps limit. Skew is 53.0 ps at SS. The estimate on
the placed tree is unchanged (323.8 ps), because it uses the wire setting of
the tree builder and not the rule. Setup slack at SS moved from +20.1 to
+19.7 ps in the sign-off (0.4 ps less) and hold at FF from +11.5 to +11.7 ps.

3.2 Register comparison
-----------------------

Synthesis keeps every register (11,744 in the RTL and in the netlist), so
nothing was merged or restructured. The cause is the naming of unpacked
arrays. Synthesis reads the RTL with its default array mode and names the bits
of a register array by element (``g_pe[0].u_internal_pe.xr_re_r_re_2[1][33]``),
while the sign-off's RTL reading numbers them over the whole array
(``xr_re_r_re_2[66]``). In R4, with nothing listed, 981 RTL registers and 970
netlist registers found no partner, and 693 registers downstream of them, such
as ``g_pe[0].u_internal_pe.s_xj_im_3[0]``, were reported as different because
their next states read unpaired registers. Reading the RTL with one name for
every bit was tried in synthesis and gave 52,902 cells with other registers
renamed, so it was not adopted.

The retimed list now names only the array register groups by pattern:
``g_pe[0].u_internal_pe.xr_*_2*``, ``g_pe[0].u_internal_pe.s_*_xj_*_2*``,
``u_scheduler.operation*``, ``u_scheduler.jobs*``, ``u_scheduler.boundary*`` and
``u_flush_unit.tag_delay*``. In R7 the sign-off proved 10,539 of 11,744 next
states, all outputs, clocks, resets and macro inputs equal to the RTL, and its
64 random runs of 20,000 cycles found no difference. ``make signoff`` now also
proves the final routed netlist against the RTL (scan outputs removed from
both, ``scan_en`` held at 0), beside the proof of the placed netlist that CI
runs, and it passed.

3.3 Worst paths
---------------

The ten worst setup endpoints in mode ``func`` at SS are all processing-element
register-to-register paths. They are listed below from ``make worst-paths``
(the flow's final SPEF, one corner loaded). The sign-off's worst path is the
first one, at +19.7 ps with its own extraction.

====== ===== ========================================= ==========================================
Slack  Cells Start                                     End
====== ===== ========================================= ==========================================
+13.8  24    ``g_pe[0].u_internal_pe.r_im_1[13]``      ``g_pe[0].u_internal_pe.c_r_im_high_2[19]``
+14.9  21    ``u_boundary_pe.delta_stage[2][2]``       ``u_boundary_pe.gain_low_4[40]``
+15.9  19    ``u_boundary_pe.delta_stage[2][2]``       ``u_boundary_pe.gain_high_4[23]``
+15.9  20    ``g_pe[0].u_internal_pe.xj_re_1[3]``      ``g_pe[0].u_internal_pe.s_re_xj_re_2[0][27]``
+16.6  22    ``u_boundary_pe.forget_1[6]``             ``u_boundary_pe.b2d_high_2[35]``
+18.1  23    ``u_boundary_pe.delta_stage[11][4]``      ``u_boundary_pe.delta_product_13[31]``
+18.1  19    ``g_pe[0].u_internal_pe.r_re_1[3]``       ``g_pe[0].u_internal_pe.xr_re_r_re_2[0][23]``
+19.3  21    ``u_boundary_pe.xr_im_1[3]``              ``u_boundary_pe.square_im_2[45]``
+21.7  22    ``g_pe[0].u_internal_pe.xj_im_1[4]``      ``g_pe[0].u_internal_pe.s_re_xj_im_2[0][27]``
+23.5  21    ``u_boundary_pe.x_norm_re_2[13]``         ``u_boundary_pe.dx_high_re_3[25]``
====== ===== ========================================= ==========================================

Each of them is limited by logic depth. The data arrive 790 to 824 ps after
the launching clock, where the specification plans 600 ps of logic, and the
capture clock of seven of them is 21 to 37 ps earlier than the launch clock.
The worst path of each other class is listed below.

========= ======== ====================================================== ====================================
Class     Slack    Path                                                   Limited by
========= ======== ====================================================== ====================================
Read      +266.1   history bank 0 ``rd_out[40]`` to                        macro access (240 ps with derate)
                   ``u_weight_history.history_read_data[8]``
Crossbar  +249.4   ``u_factor_store.r_select_q3[0]`` to                    select register drive (151 ps)
                   ``g_pe[0].u_internal_pe.r_im_1[0]``
Port      +160.3   ``pilot_subband[1]`` to                                 input budget and one inverter
                   ``u_capture_buffer.pilot_subband_q[1]``                 (66 ps)
========= ======== ====================================================== ====================================

At FF the worst hold endpoints are scan links between neighbouring flops, at
+12.2 ps (``u_boundary_pe.inverse_9[3]`` to ``inverse_9[2]/SI``, with the
capture clock 43.7 ps later than the launch). The two modes give the same hold
paths, because the timer keeps the hold checks of both scan flop inputs under
either value of ``scan_en``. The worst hold path of each other class is a PE
pipeline stage (+17.1 ps, ``u_boundary_pe.zero_stage[6]`` to
``zero_stage[7]``), a crossbar write into a factor bank (+18.4 ps, limited by
the macros' 50 ps hold time), a port input (+22.0 ps, ``cfg_in_data[28]``)
and an SRAM read (+164.3 ps). The sign-off's worst hold path at FF is a scan
link of the history unit at +11.7 ps.

For the PE class the next step would be useful skew on the capture registers.
The capture clock arrives up to 37 ps before the launch on seven of the ten
paths, so delaying the leaves of ``c_r_im_high_2``, ``gain_*_4`` and
``s_re_xj_*_2`` by about 20 ps after the tree is built, where their own
outgoing paths have that slack, would give the class about that much. SLVT
cells on these cones are the second means, since the share is 11.7% against
the 35% limit. Neither was tried, because the class passes.

3.4 Utilization
---------------

The runs table gives utilization as standard-cell, tap and macro area over the
core area, read from the final database by ``make utilization``. R7 has
10,078.3 um2 of cells, 254.9 um2 of taps and 21,201.3 um2 of macros, 53.73% of
the 58,690.0 um2 core. The sign-off's ``utilisation_pct`` gives the same
53.73% in this run.

4. Not run
==========

- Antenna checks: the kit has no antenna rules.
- Useful skew and SLVT upsizing of the PE class (section 3.3) were not tried.
- The hold and setup figures at the typical corner were not read by the
  project's worst path report, only by the sign-off.
- No formal proof was run for the five surviving mutants (their reasons are in
  ``runs/bench_gaps.rst``).
- The figures that involve the SRAMs rest on the platform's typical-only macro
  views and are estimates.
