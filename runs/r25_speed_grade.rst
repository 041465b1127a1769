.. ============================================================================
.. r25_speed_grade.rst : 1.25 GHz grade, runs R25 to R28
.. ============================================================================

==========================================
R25 to R28: 1.25 GHz grade, release 2.0
==========================================

Release 2.0 is release 1.5 at an 800 ps period, on the same outline, pins
and macro placement. Run R25 is the development of the grade on this
machine's build of releases 1.0 to 1.5, whose final DEFs equal the known
ones (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd, 8ac6a92a, e1b67aba). R26 is
the record run and R27 the release run of release 2.0, and R28 runs release
1.5's sign-off with the release bars again at the same commit as R27. Release 1.5's figures below are
those of its record run R23.

1. Trial at 800 ps
==================

Release 1.5's RTL was synthesized unchanged with the grade's constraints and
placed on release 1.5's floorplan. Synthesis reported 55,346 cells (52,936
at 909 ps) with the same 11,745 registers, 9.6% of them SLVT, and its own
estimate met 800 ps::

    Note: [FLOW-040] 55367 cells, 11745 of them registers, area 28893.1; the clock of 800 ps is met with 0 ps to spare, by an estimate of the layout

The placed layout was timed at SS under ideal clocks by ``make
RELEASE=2.0-flow path-classes`` (specification, section 16.3). Every class
had positive slack, the PE arithmetic least (+3.8 ps at
``u_boundary_pe.dx_high_im_3``), and no endpoint lay below 0 ps or -40 ps::

    path_classes: 27858 endpoints within 1000 ps of failing, 0 below 0 ps, 0 below -40 ps

The plan's re-pipelining was meant to find about 110 ps in the PE stages.
The trial showed that the cell mix and sizing that synthesis chose for
800 ps already found it, so the question was whether the layout would keep
it. The whole flow was therefore run on the unchanged RTL before any RTL
was written (section 2), and it closed. No register rank was added, so the
RTL, the reverse patches and the checksums of releases 1.0 to 1.4 are those
of release 1.5, and the grade needs no define.

2. Layout
=========

The first floorplan placed the pins with release 1.5's pin script, and the
pin placer's choice within each region followed the new netlist. The
sign-off's frozen check against release 1.5's final DEF failed::

    FAIL  frozen       3 of 4 items passed, 103 s
            fail pins: 499 changes: pilot_data[0] (was M4 0.0 60.768 0.084 60.792, is M4 0.0 61.44 0.084 61.464) ...

The floorplan stage now takes every signal pin from release 1.5's final DEF
when ``PIN_SOURCE_DEF`` is set, and the core size from ``CORE_SIZE``, so that
neither depends on the netlist. The frozen check then passed 4 of 4
(ports, pins, pin order, outline), and the 21 macros stand exactly where
release 1.5 has them (the DEF component lines are identical).

A first chain run wrote release 1.5's metal-only fix into the grade's build
folder, because the sub-make that builds release 1.5 inherited the grade's
``BUILD`` from the command line. The rule now passes release 1.5's own
build folder, and the grade's folders were built again from empty.

The flow's worst slack after each step is listed below (SS setup, worst
hold), with the SLVT share of the netlist.

================================ ============ =========== ============
Step                             Setup ps     Hold ps     SLVT cells
================================ ============ =========== ============
Placement (ideal clocks)         +3.8         -6.0        9.6%
Clock tree                       +20.4        +10.0
Routing                          +9.7         +10.0
ECO on the routed layout         +9.9         +12.1       17.6%
Threshold-voltage swap           +5.0         +12.2       6.7%
Spare cells                      +5.0         +12.2       6.6%
================================ ============ =========== ============

The routed layout of 2.0-flow was checked by the sign-off alone (``--only
slack,electrical,frozen,clocks``, R25): slack 36 of 36, electrical 13 of 13
and frozen 4 of 4 passed, with +17.1 ps of setup at SS and +11.8 ps of hold
at FF, 7 ps above the flow's own +9.8 ps on its own extraction. The
clock figures of that run are not used, because the folder was rewritten by
the chain run above while the clock check ran.

The swap (floors of 5 ps setup and 10 ps hold, on the layout extracted as
the sign-off extracts it) took 12,838 cells to slower flavours in 91
batches and brought the SLVT share from 17.6% to 6.7%.

3. Spare cells
==============

The spare stage placed 37 clusters of 703 cells in the swapped layout. Its
finish stage then stopped at extraction::

    [WARNING RCX-0572] Net spare_002_lo touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The router's rule check on the copied tie wires found five violations on
two tie nets (a short of ``spare_002_lo`` with ``_014353_`` on M3 beside the
pin edge of capture bank 3, and spacing faults of it and of ``spare_006_hi``
on M2). The ties are routed in a scratch session with the nearby start
wires held, and that session had no clean way for these two. Release 1.4's
spare stage, checked the same way, has no violation. The stage now runs the
router's rule check after copying the tie wires, routes a tie net with a
violation again in the whole layout, where the router may move its
neighbours, lists the start nets whose shapes then change for ``make
start-nets``, and fails on any violation left. In release 2.0 two tie nets
were routed again and 43 start nets moved. Release 1.4's stage found no tie
net with a violation and kept its final DEF (8ac6a92a).

The first record attempt then stopped at ``make spare-reach``: 55 registers
of the scheduler's row buffer (``g_copy[0]``), placed beside the capture
SRAMs, lay up to 35.75 um from a complete cluster, because packing had
spread clusters 4 and 6 over 24 and 14.5 um of row, far more than the 2 um
margin that the centres were chosen for. The grade takes a margin of 6 um,
which gave 45 clusters of 855 cells (1.25% of the cells) and::

    PASS 12,136 registers and clock gates, 12,136 within 30.0 um of 45 complete clusters, 0 listed beyond, largest 28.05 um

In that spare stage no tie net had a violation, so none was routed again,
and ``make start-nets`` found every start net unchanged.

4. Record run R26
=================

Record run R26 (``make RELEASE=2.0 signoff SIGNOFF_OPTIONS=--record`` at
commit d360bef, development build, 8 threads, 58 minutes) built the views of
release 2.0 and of release 1.5, ran every own check and the whole sign-off
of ``signoff/nulling_engine_1g25.toml``::

    PASS  frozen       4 of 4 items passed, 229 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 175 s
    SIGNOFF PASS nulling_engine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off wrote the grade's 16 figures to ``runs/signoff.csv``. The own
checks passed in the same run: equivalence of the final netlist, scan shift
on all eight chains, SLVT share 6.6%, utilization 54.02%, the clock report
at every corner, the bus slack of 64 segments, spare reach and start nets,
the hand-off SDC comparison, and ``make view-changes`` against release 1.5
(LEF, pin and macro tables identical). The figures against release 1.5 are
listed below.

=============================== ================== ==================
Figure                          Release 1.5 (R23)  Release 2.0 (R26)
=============================== ================== ==================
Period                          909 ps             800 ps
Cells after synthesis           52,936             55,346
Cells placed, with spares       67,793             68,183
Utilization                     53.89%             54.02%
SLVT share                      4.4%               6.6%
Setup, func, SS                 +19.1 ps           +3.6 ps
Setup, func, TT and FF          see R23            +123.2 and +180.0 ps
Hold, func, FF and SS           +11.8 ps (FF)      +12.2 and +31.7 ps
Setup and hold, shift           +282.7, +11.8 ps   +284.4, +12.2 ps
Clock insertion, routed SS      307.8 ps           308.7 ps
Clock insertion, routed TT, FF  see R23            239.9, 207.2 ps
Skew, routed SS, TT, FF         50.8 ps at SS      39.9, 30.5, 27.1 ps
Power on the workload           159.51 mW          181.08 mW
Static IR drop                  1.61%              1.88% (13.2 mV)
Leakage at SS, standard cells   786.6 uW           942.3 uW
Leakage at TT, standard cells   107.3 uW           131.5 uW
Re-estimate, rmw, restore       20,861, 8, 3       20,861, 8, 3
=============================== ================== ==================

Release 1.2's standard-cell leakage is 1,159.4 uW at SS and 167.8 uW at
TT, so release 2.0 lies 18.7% below it at SS. Power and IR drop rest on the
typical-only SRAM views and the grade's SRAM estimates.

The flow's slack against the sign-off's at every endpoint within 40 ps of
the worst (``make RELEASE=2.0 guard-band`` on R26)::

    guard_band: setup at SS, 1350 endpoints from 3.554 ps, flow minus sign-off from -21.045 to +2.590 ps, mean -1.363 ps
    guard_band: hold at FF, 20167 endpoints from 12.163 ps, flow minus sign-off from -9.660 to +0.991 ps, mean -0.107 ps

At the 20 worst setup endpoints the difference lies between -0.493 and
+0.038 ps. The flow is optimistic by up to 2.6 ps at port input registers
(``u_capture_buffer.pilot_subband_q[1]``, ``pilot_valid_q``), none of which
is near the worst path.

5. Release run R27
==================

Release run R27 (``make RELEASE=2.0 signoff SIGNOFF_OPTIONS=--release`` in a
fresh clone with an empty build folder at commit 94074dc, 8 threads, 104
minutes) rebuilt releases 1.0 to 1.5 with their known final DEFs (ab56d4bb,
9389a07c, ce3d5d99, 81f888dd, 8ac6a92a, e1b67aba) and release 2.0's steps
with the DEFs of R26 (2.0-flow 37ff6d38, 2.0-swap 214daf37, release 2.0
e5f23ead), ran every own check and the whole sign-off with the release
bars::

    PASS  frozen       4 of 4 items passed, 267 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 147 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_1g25: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of its report equals R26's but ``rtl_simulation_s``.

Run R28 (``make RELEASE=1.5 signoff SIGNOFF_OPTIONS=--release`` at commit
94074dc, 58 minutes) ran release 1.5's own checks and sign-off again in the
development build, on its final DEF e1b67aba, and gave::

    PASS  frozen       15 of 15 items passed, 346 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_eco5: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.5's changed-register run (``make eco-points``) on its synthesis of
this commit found the same four registers (``eco_diff: 4 changed points of
52914 compared``), and its final netlist was proved equal to the RTL in R28
(``make equiv-final``).

6. Not checked
==============

- No RTL stage was added, so the plan's re-pipelined latencies (6, 6 and
  17) were never built or simulated; the unit bench at two internal PEs ran
  with the unchanged latencies.
- The setup margin at 800 ps (3.6 ps) was not raised; the swap floor of 5 ps
  and the spare ties set it.
- The clock figures of the partial sign-off of 2.0-flow in R25 are not used
  (its folder was rewritten while it ran).
- Release 1.5's GDS written by this build has another checksum than the one
  handed off in R23, with the same final DEF; the difference was traced
  later to the dates in the GDS headers (``runs/gds_checksums.rst``).
- Release 1.5's sign-off at the new head ran in the development build, not
  from a fresh clone (section 5).
