.. ============================================================================
.. r34_handoff.rst : hand-off SDC, scan enable and checks, runs R34 to R42
.. ============================================================================

=================================================================
R34 to R42: hand-off SDC, scan enable timing and sign-off checks
=================================================================

Five constraints, checks and hand-off files were weaker than the
requirements or the project's documents. Run R34 is the development on a
new machine, where releases 1.0 to 1.5 were first rebuilt at commit 04de259
to their known final DEFs (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd, 8ac6a92a,
e1b67aba), and 2.0-flow and 3.0-flow to theirs (37ff6d38, b90f3b8f). R35 to
R37 are the record runs of releases 1.5, 3.0 and 2.0 with the new limits and
constraints, R38 is CI, and R39 to R41 run the release bars of the three
products. R42 runs the release bars of release 1.5 in a fresh clone.

1. Release 2.0's hand-off SDC
=============================

The rule for the standalone SDC took the mode's constraints from the
target's name, ``constraints/func.sdc``, so release 2.0's three functional
SDC files said ``-period 909``. The flow's port slack that the comparison
reads was written in the same session, so the comparison passed. The rule
now takes the release's ``SDC_FUNC`` or ``SDC_SHIFT``, and the read-back
prints each clock's period as the timer read it and fails where it differs
from the product's limits for the mode. On release 2.0's final layout of
R34, the functional SDC written as the old rule wrote it fails, and the
rebuilt files pass::

    FAIL nulling_engine_func_slow.sdc (slow): clock clk period 909 ps, the limits give 800 ps in mode func
    PASS nulling_engine_func_slow.sdc (slow): read with no error or warning; clock clk period 800 ps as in the limits; ...
    PASS nulling_engine_shift_slow.sdc (slow): read with no error or warning; clock clk period 10000 ps as in the limits; ...

This change needs no new layout. Releases 1.x and 3.0 take
``constraints/func.sdc`` as before, and their functional SDC files change
only with their layouts.

2. scan_en in mode shift
========================

The shift constraints now leave ``scan_en`` free and give it the scan ports'
budget (``-max`` 4000 ps, ``-min`` 0 from the mean clock arrival). The
sign-off's timing of release 1.5's layout then failed two checks that the
case analysis had hidden (``signoff run ... --only timing``)::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.044495 ns (at least 0), scan_en to g_pe[0].u_internal_pe.s_xj_re_3[30]$_DFF_P_/SE; 1 of 39718 endpoints miss
    fail hold/shift/FF: -0.028149 ns (at least 0), scan_en to g_pe[0].u_internal_pe.s_xj_re_3[30]$_DFF_P_/SE; 1 of 39718 endpoints miss

The repair that builds the ``scan_en`` tree in the ECO stage leaves the loads
nearest the port on the port's own net. Release 1.0's layout, and so release
1.5's, has one such scan enable, 2.0-flow eight and 3.0-flow one. The
products set ``SCAN_ENABLE_BEHIND_TREE``, and their ECO stage moves each such
pin onto the tree net of its nearest neighbour (``flow/scan_enable_sinks.tcl``,
0.43 to 1.08 um away). The ECO stage's slack moved from +9.9/+12.1 to
+9.9/+12.5 ps on 2.0-flow and is +21.7/+13.8 ps on 3.0-flow. Release 1.0's
flow is unchanged.

Release 1.5 moves its pin in its metal-only fix. A first try routed
``scan_en`` again on M2 to M6 and failed the frozen check, because the net's
trunk runs on M7::

    fail layer/M7: 1 changes: scan_en (VIA67 gone from 203.536 99.6)
    fail layer/V6: 1 changes: scan_en (VIA67 gone from 203.536 99.6)

The fix now keeps the wire of ``scan_en`` and cuts its branch to the pin
below the M6-M7 via (``flow/metal_eco_trim.tsv``), leaving 0.2 um of M6 for
the via's minimum area. The router's check reports the two ends of that
piece as dead ends, which ``flow/metal_eco_waived.tsv`` lists. The check was
seen failing with the list empty and with an entry that it did not find.
Release 1.5's final DEF is now fa25af3f, with 36 changed nets, and the
partial sign-off on it passed ``frozen`` 15 of 15, ``electrical`` 13 of 13 and
``slack`` 36 of 36 with hold +11.8 ps.

3. Size bar and register list
=============================

The locked limits now set ``cells = 52000``, and the limits of releases 2.0
and 3.0 were set the same, so synthesis may hold 78,000 cells. The
register list of the comparison names each array up to its index
(``u_scheduler.boundary[*`` and the like), so the scheduler's
``boundary_valid``, ``boundary_update``, ``boundary_init``, ``boundary_xr_re``,
``boundary_xr_im`` and ``boundary_delta`` are compared by proof. The rtl check
on release 1.5's final netlist passed 7 of 7 in 1,186 s, and none of its
1,200 undecided points is a scheduler register. Neither change needs a new
layout.

4. CI
=====

Both products' flows read release 1.5's pins from ``flow/pins_1.5.def``, the
header, die area and PINS section of its final DEF written by
``scripts/pin_def.py``, so they no longer build release 1.5's chain. ``make
pin-file-check`` compares the file with the built DEF in the products' own
checks, and was seen failing on a copy with one pin moved. CI now runs the
flow through placement with its checks, proof and early sign-off for
2.0-flow and 3.0-flow and, as before, release 1.0. In a clean clone with an
empty home folder, beside two running layout builds, it passed in 18.2
minutes (``ci: 18 passed, 0 failed in 18:04``), the three flows taking 2:57,
3:11 and 2:43. This needs no new layout.

5. Record runs
==============

The three record runs ran at commit 7cab5f6, each ``make RELEASE=...
signoff SIGNOFF_OPTIONS="--record -j 5"`` with the three side by side. R35
(release 1.5) ran in the development build, R36 (release 3.0) and R37
(release 2.0) each in a fresh clone with an empty build folder. Both clones
rebuilt releases 1.0 to 1.4 to their known final DEFs and release 1.5 to
fa25af3f, the development build's, and every GDS to the same checksum
(``runs/gds_checksums.rst``, section 5). Each gave SIGNOFF PASS with 30
checks passed::

    SIGNOFF PASS nulling_engine_eco5: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS nulling_engine_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS nulling_engine_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

A first attempt of each failed the crossings check in mode ``shift``, where
``rst_n`` now reaches the synchronizer at a capture edge (``unlisted/shift:
rst_n (asynchronous) to u_reset_sync.sync_first``), and release 1.5's failed
its ``nets_rerouted`` goal (36, at most 34). The reset entry now lists both
modes, and the goal is the plan's 36 nets (commit 7cab5f6). The runs of R35
to R37 above are the second attempts.

The figures against the earlier record runs are given below. Slack is in ps
at SS unless a corner is named. The timed endpoints rise because mode
``shift`` now times the functional paths through the scan muxes too, and
the exceptions fall by the case analysis of ``scan_en`` in mode ``shift``.

============================== ======== ======== ======== ======== ======== ========
Figure                         1.5 R23  1.5 R35  2.0 R26  2.0 R37  3.0 R30  3.0 R36
============================== ======== ======== ======== ======== ======== ========
Setup, ``func``                +19.1    +19.1    +3.6     +3.6     +19.2    +19.2
Hold, FF                       +11.8    +11.8    +12.2    +12.2    +13.2    +13.2
Setup, ``shift``               +282.7   +282.7   +284.4   +284.4   +287.8   +287.8
Power (mW)                     159.51   159.51   181.08   181.08   158.89   158.89
IR drop                        1.61%    1.61%    1.88%    1.88%    1.40%    1.40%
Wire length (um)               784,726  784,679  799,080  799,076  761,307  761,271
Timed endpoints                55,716   67,852   55,716   67,852   55,716   67,852
Exceptions                     6        5        6        5        6        5
Rerouted nets against the      34       36       n/a      n/a      n/a      n/a
start
============================== ======== ======== ======== ======== ======== ========

The clock insertion and skew at every corner, the leakage at SS (786.6,
942.3 and 719.9 uW), the SLVT shares (4.4, 6.6 and 3.8%), the cell counts,
the utilization and the cycle counts equal the earlier record runs'. The
swap stage changed 12,840 cells of release 2.0 and 10,217 of release 3.0,
against 12,838 and 10,218 before the ECO stage moved the scan enables. The worst hold path from ``scan_en`` on the
final layouts, read in a timer session of its own with the shift
constraints on the final DEF and the reference SPEF, is +20.0 ps at FF and
+58.5 ps at SS on release 1.5 and +41.5 ps at FF and +102.0 ps at SS on
release 2.0. Release 3.0's was not read that way, and its sign-off hold in
mode ``shift`` is +13.2 ps over all paths.

R39 to R41 ran the release bars at commit b3115af, which adds only the
records and documents to 7cab5f6, side by side: R39 (release 1.5, ``make
signoff SIGNOFF_OPTIONS="--release -j 5"``) in the development build, R40
(release 3.0) and R41 (release 2.0) in the clones of R36 and R37 brought to
b3115af. Each gave SIGNOFF PASS with 31 checks passed and ``record`` 18 of
18, every figure equal to its record run's::

    SIGNOFF PASS nulling_engine_eco5: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS nulling_engine_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS nulling_engine_1g25: 31 passed; not applicable: antenna, rebuilt, levels

R38 is CI at commit 7cab5f6 in a clean clone with an empty home folder,
beside the three record runs: ``ci: 18 passed, 0 failed in 23:26``, 23.4
minutes against the aim of 20. The same steps took 18.2 minutes in R34
beside two layout builds.

6. Release 1.5 from a clean checkout
====================================

R42 ran ``make signoff SIGNOFF_OPTIONS=--release`` for release 1.5 at
commit a736da4, in a fresh clone of main with an empty build folder, with 8
threads and no other run on the machine (84 minutes). It rebuilt releases
1.0 to 1.4 to their known final DEFs (ab56d4bb, 9389a07c, ce3d5d99,
81f888dd, 8ac6a92a) and GDS checksums (``runs/gds_checksums.rst``, section
3), and release 1.5's metal-only fix to final DEF fa25af3f and GDS
2073c6cae288ac1f, then ran the project's own checks, the hand-off views,
the pictures and the sign-off. Every own check passed in the same make
run. The sign-off's summary (its notes and figures line left out)::

    signoff 1.6d: nulling_engine_eco5 (block, asap7); logs in build/signoff/nulling_engine_eco5
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    5 of 5 items passed, 138 s
    PASS  bench        15 of 15 items passed, 139 s
    PASS  macros       11 of 11 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  corners      11 of 11 items passed, 206 s
    PASS  frozen       15 of 15 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  clocks       10 of 10 items passed, 583 s
    PASS  constrained  19 of 19 items passed, 583 s
    PASS  sdc          20 of 20 items passed, 584 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  power        3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  drc          3 of 3 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 840 s
    PASS  rtl          7 of 7 items passed, 1578 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 171 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_eco5: 31 passed; not applicable: antenna, rebuilt, levels

The make rule ran ``signoff run signoff/nulling_engine_eco5.toml
--release``. Its 95 figures in ``report.json`` are equal to those of
R39, the development build's release run, but for the RTL simulation time
(8.07 against 6.32 s): setup +19.1 ps at SS, hold +11.8 ps at FF, power
159.51 mW, IR drop 1.61%, 67,852 timed endpoints and 5 exceptions. The
views of releases 1.4 and 1.5 that ``make view-changes`` wrote in R42 have
the same checksums as the development build's (integration notes, section
6.9).

7. Open
=======

- No ECO script or patch became unused. Release 1.5 is still release 1.4's
  layout with a metal-only fix, and releases 1.0 to 1.4 are rebuilt as
  before, to their known final DEFs.
- Releases 1.0 to 1.4 keep the scan enable on the ``scan_en`` port net, so
  their layouts would now fail the hold check of mode ``shift``. They are
  not signed off again.
- CI took 23.4 minutes in R38, over its 20-minute aim, with the record runs
  on the same machine. Release 1.0's flow step (about 2.7 minutes) is the
  one to drop if it stays over.
- Release 1.5's record run R35 ran in the development build. It wrote the
  16 figures in ``runs/signoff.csv`` that R42's ``record`` check compared,
  each equal.
