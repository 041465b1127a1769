.. ============================================================================
.. r9_gap_count_eco.rst : gap count ECO and record run R9
.. ============================================================================

========================================
R9: gap count ECO, record of release 1.1
========================================

Release 1.1 mends one functional defect of release 1.0 by an ECO on its
signed-off layout. The capture buffer's 16-bit gap count wrapped after 65,536
idle cycles, so a burst that was left idle that long with the gap close off
(BURST_GAP = 0) did not close at once when BURST_GAP was then written, against
the interface datasheet (section 8). Run R9 is the record run of the ECO. A
clone at commit daf3390 with an empty build folder ran ``make signoff
SIGNOFF_OPTIONS=--record``, which rebuilt release 1.0 with the frozen flow,
applied the ECO, ran the own checks, wrote the views of both releases and
compared them. Its sign-off then stopped with every check in error, because
nothing had written the patched design description ``build/patch/design.json``
in a fresh clone. The clone was brought to commit cfd26b9, which makes the
sign-off target write it, and the same command ran again. No layout stage ran
again. The second sign-off recorded the figures of
``signoff/nulling_engine_eco.toml`` in ``runs/signoff.csv``.

1. Failing run
==============

The bench run ``gap_wrap`` was written from the datasheet and committed while
it failed on release 1.0 (merge fe43589), with its row in ``tb/pending``. Each
scenario opens a burst, leaves it idle with BURST_GAP = 0, writes BURST_GAP
and expects the close at the next edge, then probes with a snapshot. The
scenarios are listed below.

========== =============== ========= ====================================== ===========
Idle edges Idle mod 65,536 BURST_GAP Expected                               Release 1.0
========== =============== ========= ====================================== ===========
65,535     65,535          65,535    discarded at once (no full subband)    passes
65,536     0               100       closed at once, subband 17 estimated   fails
65,556     20              100       discarded at once                      fails
65,637     101             100       closed at once, subband 2 estimated    passes
========== =============== ========= ====================================== ===========

On release 1.0 the first failing line is::

    BENCH FAIL edge 131212: STATUS after a burst idle 65536 edges and BURST_GAP 100 reads 00000014, expected 00000003 (mask 00000027)

The run takes 264,651 edges and about 3 s of RTL simulation. The sign-off
allows twelve runs, so ``empty_history`` and ``close_after_quiet`` now share
one simulation with a reset between them (``+then=``), with the same coverage
and mutant results as before (``runs/bench_gaps.rst``). The row in
``tb/pending`` stays for the configuration of release 1.0, whose RTL still
fails the run.

Every other counter that is compared with a programmable limit or acted on by
a register write was read for the same fault (``runs/counter_review.rst``).
None wraps. The drop counters and REESTIMATE_CYCLES stop at 65,535 by design.

2. RTL change
=============

The change is the patch ``eco/gap_count_saturates.patch``, which make applies
to a copy of the frozen RTL in ``build/patch/rtl``. The frozen ``rtl/`` stays
as released, so the frozen flow still rebuilds release 1.0. The count keeps its
top value. It is written as a carry-in that drops to zero at the top, not as an
enable: the first form (``else if (gap_count != 16'hFFFF)``) made synthesis
infer a clock gate for the sixteen registers and rename them ``$_DFFE_PP_``,
which would have changed the clock tree. The final form adds no register and
no clock gate. Synthesis of the patched RTL gives 53,092 cells (53,115 for
release 1.0) and the same 391 clock gates.

3. Changed cones
================

The equivalence tool compared release 1.0's synthesized netlist with the new
one register by register (``tools/eco_points.sh``). Of 29,430 compare points,
16 differ, the inputs of ``u_capture_buffer.gap_count[0]`` to ``[15]``.
``scripts/eco_cone.py`` takes the new netlist's fan-in cone of each back to
registers and ports, looking through its buffers. The cones hold 62 cells and
end on 19 register outputs (the sixteen count bits, ``reset_core``, ``open``
and ``pilot_valid_q``). Their cells are listed below.

============================== =====
Cell                           Count
============================== =====
INVx1_ASAP7_75t_R              22
AND2x2_ASAP7_75t_R             7
AO33x2_ASAP7_75t_R             7
OA211x2_ASAP7_75t_R            6
INVx1_ASAP7_75t_L              4
OR3x1_ASAP7_75t_R              4
AND3x1_ASAP7_75t_R             3
AO21x1_ASAP7_75t_R             2
OR2x2_ASAP7_75t_R              2
OR4x1_ASAP7_75t_R              2
OR5x1_ASAP7_75t_R              2
OA21x2_ASAP7_75t_R             1
============================== =====

4. Patch of the routed database
===============================

``flow/patch.tcl`` runs on release 1.0's final database. It opens an
incremental global route, creates the new cells and nets under the prefix
``eco11_``, and joins each leaf at the register output or at the copy of it
behind buffers nearest to the count registers. The count registers' D pins
then take the new cones, and every gate that nothing reads any more is swept:
43 cells of the old cones. Fill is removed only in an 8 um square around the
middle of the count registers (314.1 um, 59.7 um), 227 cells, and the new
cells are legalized there with every other cell locked. The 101 nets that
gained or lost a pin lose their wires and are routed again, globally and in
detail, with no violation left after the second pass of the detailed router.
215 fill cells (prefix ``ECO11_FILL_``) close the gaps. The stage writes the
lists of added, removed and fill cells and of the nets routed again to
``build/patch/patch_cells.txt``.

The picture below shows the region: the new cells in yellow, their nets in
cyan, with the upper metals hidden (``make picture-eco``).

.. image:: ../doc/eco_region_release_1.1.png

5. Results
==========

The sign-off's ``frozen`` check compared the final layout with release 1.0's
DEF. Its lines in run R9 are::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 43 changes
    figures: cells_added=62 cells_removed=43 cells_resized=0 cells_moved=0 nets_rerouted=145

The sign-off counts 145 nets as rerouted against the patch stage's 101,
because the detailed router moved 44 neighbouring nets to make way. The
figures of release 1.0 (run R8) and of run R9 are compared below. Slacks are
the sign-off's unless the row says otherwise. The rows of the gap count are
the flow's timing of its sixteen registers (``make gap-count-slack``, run on
the layouts of run R10, which are identical to those of R8 and R9).

====================================== =============== ===============
Figure                                 R8 (1.0)        R9 (1.1)
====================================== =============== ===============
Setup, func, SS (ps)                   +19.7           +19.7
Hold, func, FF (ps)                    +11.7           +11.7
Hold, func, SS (ps)                    +30.4           +30.4
Setup, shift, SS (ps)                  +294.1          +294.1
Gap count setup at SS, flow (ps)       +334.2          +29.8
Gap count hold at FF, flow (ps)        +40.7           +55.4
Insertion / skew at SS, routed (ps)    298.7 / 53.0    298.7 / 53.0
Insertion / skew at FF, routed (ps)    194.4 / 33.2    194.4 / 33.2
Placed cells                           67,069          67,088
Standard-cell area (um2)               10,078.3        10,079.5
Utilization (%)                        53.73           53.73
Power (mW)                             159.9           159.9
IR drop, VDD (%)                       1.61            1.61
Wire length (um)                       783,594         783,859
====================================== =============== ===============

The worst setup path of the block is unchanged (a processing-element path).
The gap count's own paths lost 304 ps of setup slack at SS: the new cone is
synthesis's area-mapped ripple increment, 16 cells deep from a count register
to ``gap_count[15]``, where release 1.0's placed netlist had been repaired for
speed. It still has more slack than the block's worst path, so the new cells
were not resized.

The record check of run R9 had no rows for the new configuration. Against
release 1.0's rows, three recorded figures moved, all within the 2% of the
record check: ``cell_area_um2`` from 10,078.3 to 10,079.5, ``synth_cells`` from
53,115 to 53,092 and ``wire_length_um`` from 783,594 to 783,859. The others
are equal. Run R9 recorded the figures of ``nulling_engine_eco``.

6. Not checked
==============

The new cells were not resized and no hold buffer was added, since neither
was needed. The gate-level runs of ``gap_wrap`` take about 265,000 edges each.
The datasheet gives no edge for a close caused by a BURST_GAP write, and the
bench takes the edge after the write takes effect (``runs/counter_review.rst``,
finding 2).
