.. ============================================================================
.. r12_strobe_eco.rst : strobe ECO, record run R12 and release run R13
.. ============================================================================

=================================================
R12 and R13: strobe ECO, record and release 1.2
=================================================

Release 1.2 mends a functional defect of release 1.1 by an ECO on its
signed-off layout. Every edge that sampled ``beam_strobe`` high started a
restore of subband 0 on bank H0, so a strobe held high kept flush writes off
H0 and sent no restore word. The interface datasheet (sections 5.2 and 8)
promises at once that a restore is never delayed, that a new strobe abandons
a running restore and that a flush write waits at most two cycles, which
can't all hold under a strobe that stays high. Run R12 is the record run of
release 1.2 and run R13 its release run.

1. Failing runs
===============

The bench runs ``held_strobe`` and ``strobe_reset`` were written from the
datasheet apart from the weight history's RTL, and committed while they
failed on release 1.1's RTL (merge 107f58a). They share one bench
entry (``+test=held_strobe +then=strobe_reset``), and ``zero_and_silent`` and
``forget_extremes`` now share another, so that the bench stays at twelve
entries. The cases are listed below.

================================== =================================================================
Case                               Checked
================================== =================================================================
No strobe                          Edge of every flush write of the re-estimate, as the reference
Strobe held 40 edges across the    Each flush write within two cycles of its reference edge, address
H0 write of subband 4              and data against the model, restore's first word after E+3 with
                                   no gap, ``beam_index`` changing every edge and ignored
12 strobes on alternate edges      Each H0 write within one cycle (alternate-edge row of section 8)
across the H0 write of subband 12
Strobe held 440 edges from 10      3 more flush writes finish behind it (at least 2 required), each
edges before the H0 write of       within two cycles and with the model's data
subband 20
Read-back                          Beams 1 and 2 restored at the east port, every word against the
                                   model; REESTIMATE_CYCLES below 24,000
Strobe held across reset release   Taken at R+4, first word after R+7
Strobe raised at R+3 and held      Taken at R+4
Strobe high at R+3 only            Ignored, no word sent
Strobe high at R+4 only            Taken at R+4
================================== =================================================================

On release 1.1's RTL the entry stops at the 40-edge hold, because no restore
word is sent while the strobe is held::

    BENCH FAIL edge 37718: restore word for subband 0 missing after edge 37718

The rows ``nulling_engine:bench:run/test=held_strobe,then=strobe_reset`` and
``nulling_engine_eco:bench:run/test=held_strobe,then=strobe_reset`` stay in
``tb/pending`` for the configurations of releases 1.0 and 1.1, whose RTL still
fails (CI at commit f079fc9: 13 of 15 and 14 of 15 bench items). On release
1.2's RTL the entry passes and prints::

    held_strobe: 64 flush writes checked, longest wait 1 cycles
    FIGURE rmw_cycles 8
    FIGURE reestimate_cycles 20861
    FIGURE restore_cycles 3
    run: 43638 edges, 2 re-estimates, 1 update streams, 10 restores, 353 words checked
    BENCH PASS

The flush-wait check was seen to fail on release 1.2 with its limit set to 0.
The lost-word check was not seen to fail, since release 1.1's RTL stops the run
earlier, and ``strobe_reset`` was not reached on release 1.1.

2. RTL change
=============

The strobe register is set only by a sample that follows a low one, and one
new register holds the last sampled level. Both are cleared by
``reset_port``, so a strobe high at R+4 is taken there. Every use of the strobe
register downstream is unchanged, so the restore still presents its first
word after E+3::

    strobe_q      <= beam_strobe & !strobe_last_q;
    strobe_last_q <= beam_strobe;

A form that kept ``strobe_q`` as the level and took its rising edge after it
was tried first. It changes the logic behind every use of the strobe: without
the cut of section 3 the paired comparison reported 943 points for it and 352
for the form above, and with the cut the form above gives one. ``rtl/`` now
holds this RTL with the gap count change of release 1.1. The reverse patches
``eco/release-1.1.patch`` and ``eco/release-1.0.patch`` make the RTL of the
older releases in their build folders, checked file by file against
``eco/release-1.1.sha256`` and ``eco/release-1.0.sha256``. Rebuilt from them,
release 1.0's synthesized netlist and final DEF and release 1.1's synthesized
netlist, final DEF and final netlist are identical by SHA-256 to those of the
builds at commit 13aec84. Synthesis of release 1.2 gives 53,102 cells
(53,092 for release 1.1).

3. ECO
======

The equivalence tool compares release 1.1's synthesized netlist with release
1.2's register by register (``tools/eco_points.sh``). The new register has no
partner, so it is first cut into a free input of both netlists
(``scripts/eco_cut.py``). Of 29,430 compare points one differs, the input of
``u_weight_history.strobe_q``, and one register is new. Without the cut the
comparison reported 352 points.

``scripts/eco_cone.py`` takes the new netlist's cone of both registers. The
new netlist computes ``beam_strobe`` AND NOT ``reset_port`` once and feeds it
to the new register and, through an AND2 with the new register's output, to
the strobe register. That net has the same gates over the same leaves as the
old input of the strobe register, so the script takes the layout's old input
net instead, with the three hold buffers that the flow put on it. The cone is
then two cells. The patch stage (``flow/patch.tcl``) places them in a 6 um
window beside the strobe register (63 fill cells removed, 65 placed again),
clocks the new register from the leaf that clocks the strobe register
(``clknet_leaf_142_clk``), connects its scan enable, links it into the scan
chain behind the strobe register and routes the six touched nets again with
no DRC violation. Of the clock leaf, 2.3 um could not keep its non-default rule
near a pin and was written as a taper.

=================================== ============================ ===============
Change                              Cells                        Nets
=================================== ============================ ===============
Added                               ``u_weight_history.strobe_last_q$_SDFF_PP0_``
                                    (SDFHx1_ASAP7_75t_R),
                                    ``eco12__080532_`` (AND2x2_ASAP7_75t_R)
Removed, resized, moved             none
Routed again                                                     ``net13567``,
                                                                 ``clknet_leaf_142_clk``,
                                                                 ``net401`` (scan enable),
                                                                 ``_009960_``,
                                                                 ``eco12__010074_``,
                                                                 ``eco12__036114_``
=================================== ============================ ===============

The new cells are drawn in ``doc/eco_region.png`` (``make picture-eco``),
yellow, with the touched nets in cyan. The picture of release 1.1's ECO is
``doc/eco_region_release_1.1.png``.

4. Timing and clock, before and after
=====================================

The block's figures before (release 1.1, run R10) and after (run R12) are
given below. Insertion and skew are the routed tree's (``make clock-final``).

============================== ================ ================
Figure                         Release 1.1, R10 Release 1.2, R12
============================== ================ ================
Setup slack, func, SS          +19.7 ps         +19.7 ps
Hold slack, FF                 +11.7 ps         +11.7 ps
Insertion and skew at SS       298.7 / 53.0 ps  298.7 / 53.0 ps
Insertion and skew at FF       194.4 / 33.2 ps  194.4 / 33.2 ps
Registers on the tree          11,744           11,745
============================== ================ ================

The strobe registers in the flow's timing (``make eco-slack``) are given below.
The clock column is the arrival at the register's clock pin.

============================================= ====== ====== ======== ========
Register                                      Check  Corner Slack ps Clock ps
============================================= ====== ====== ======== ========
``u_weight_history.strobe_q``                 setup  SS     +180.3   240.1
``u_weight_history.strobe_q``                 hold   FF     +46.5    186.5
``u_weight_history.strobe_last_q`` (new)      setup  SS     +206.9   240.0
``u_weight_history.strobe_last_q`` (new)      hold   FF     +42.8    186.5
============================================= ====== ====== ======== ========

The worst setup of the strobe endpoints was +192.2 ps in release 1.1
(``strobe_beam_q[0]``) and is +180.3 ps now (``strobe_q``), and the worst
hold, at the scan input of ``strobe_q``, went from +15.6 to +14.8 ps.

5. Sign-off
===========

Run R12 is the record run. At commit 2f6f621, in the working tree that had
built the layouts above, ``make signoff SIGNOFF_OPTIONS=--record`` ran the own
checks, wrote the views of releases 1.1 and 1.2, compared them and compared
the hand-off SDC with the flow, then ran the sign-off of
``signoff/nulling_engine_eco2.toml``. The record check had stopped a trial
run of the same layout, since ``runs/signoff.csv`` had no row for the new
configuration name. Run R12 gave::

    PASS  frozen       7 of 7 items passed, 236 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 6 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nulling_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

It took 32 minutes, of which the sign-off took 31. Against release 1.1's rows
(run R9) the recorded figures moved as listed below, all within 0.1%.

=================== ============== ==============
Figure              Release 1.1    Release 1.2
=================== ============== ==============
synth_cells         53,092         53,102
cell_area_um2       10,079.5       10,080.0
wire_length_um      783,859        783,870
timed_endpoints     55,712         55,716
power_mw            159.859        159.861
=================== ============== ==============

The other figures of the record are unchanged: setup slack +19.7 ps, hold
slack +11.7 ps, die 61,126 um2, re-estimate 20,861 cycles,
read-modify-write 8 and restore 3 cycles. The sign-off also gave cells_added
2, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 6, IR
drop 1.61% on VDD and 1.60% on VSS, 67,090 placed cells, 53.73% utilization,
coverage of 99.2% of lines and 97.8% of branches and mutants of 28 of 30 and
17 of 20. The hand-off SDC comparison passed in every mode and corner
(integration notes, section 6.6).

Run R13 is the release run. The repository was cloned at commit 00b5d87,
which adds the README of release 1.2 to the record of run R12, with an empty
build folder beside the shared limits, and ``make signoff
SIGNOFF_OPTIONS=--release`` built releases 1.0, 1.1 and 1.2, ran every own
check, wrote and compared the views of releases 1.1 and 1.2, compared the
hand-off SDC with the flow and ran the sign-off with the release bars, in 59.5
minutes. It gave::

    PASS  bench        15 of 15 items passed, 140 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  frozen       7 of 7 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 7 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Its final DEFs of releases 1.0, 1.1 and 1.2 are identical by SHA-256 to those
of the working tree of run R12 (``ab56d4bb``, ``9389a07c`` and ``ce3d5d99``),
the first two also to those of run R11, and its layout picture is identical
to ``doc/layout.png``. Every figure of its report equals run R12's but the
RTL simulation time (6.9 s against 6.6 s). The clone's working tree was
unchanged at the end.

6. Not checked
==============

The gate-level simulation of the new runs is the sign-off's (run R12). The
new register lengthens one scan chain by one flop, and no test patterns were
made. The hand-off SPEF is the flow's extraction without via resistances
(integration notes, section 2.3).
