.. ============================================================================
.. r19_spares.rst : spare-cell clusters, runs R19 to R21
.. ============================================================================

====================================================
R19 to R21: spare-cell clusters, release 1.4
====================================================

Release 1.4 places clusters of spare cells into the fill of release 1.3's
routed layout, so that a later functional fix can be made in metal alone.
No start cell moves and no start wire changes. The RTL and the bench are
those of releases 1.2 and 1.3. Run R19 is the development of the stage on
this machine's build of release 1.3, whose final DEF equals that of runs R16
to R18 (81f888dd), R20 the record run and R21 the release run. Release 1.3's
sign-off figures below are those of record run R16.

1. Stage
========

``make spares`` runs three sessions of the layout tool on release 1.3's
final database (specification, section 14.6). ``flow/spares.tcl`` writes the
rows, fill and decoupling cells, registers, clock gates and start wire shapes
on M1, V1 and M2 to a table, ``scripts/spare_sites.py`` chooses 37 cluster
centres and packs the 19 cells of each into free sites, and the spares and
their 74 tie nets are created. ``flow/spare_routes.tcl`` routes the tie nets
in a scratch session and ``flow/spare_wires.tcl`` copies their wires into
the stage's database and puts fill back. The stage takes about three
minutes. Its log reads::

    spare_sites: 3911 candidate centres, 37 chosen, 0 of 12136 registers beyond 28.0 um of a candidate
    spare_sites: 37 clusters of 19 cells, 703 cells, 1.05% of 67090 placed cells, cluster width 9.126 um
    spare_sites: reach largest 28.84 um, mean 14.71 um, 0 registers beyond 30.0 um
    spares: 703 cells added, 724 fill cells removed
    spare_routes: 74 tie nets, 26545 start nets held as 1653092 blockages
    spare_wires: 74 tie nets copied

Three trials in R19 failed before this form, and each failure changed the
stage.

- The first trial routed the tie nets in the stage's own session with the
  router's incremental mode. The router cleared its 127 first violations by
  moving wires of 67 start nets, among them ``_000384_``, which gained an M4
  jog. The tie nets are now routed in a scratch session, in which every
  start net within 5 um of a cluster is turned into blockages of its shapes
  and every start net is made special, so that the router can touch only
  the tie nets. Their wires are copied back step by step with the wire
  encoder. ``make start-nets`` compares every start net's wiring with
  release 1.3's DEF.
- The second trial's final extraction stopped with 48 nets touching metal of
  another net (``RCX-0577``). SDFHx1 and XOR2x1 have pins and blockages on
  M2, and had been placed in fill under start wires on M2. The site search
  now refuses a site where a spare's M1 or M2 shapes come within 0.036 um of
  a start wire on M1, V1 or M2.
- The third trial left one short in the scratch route, between
  ``spare_022_hi`` and a start wire on M2, and two nets touching at the
  extraction. The pin of a spare had no landing for a V1 via clear of the
  start wires. The site search now also refuses a site where an input pin,
  or a tie cell's output, has no M2 landing clear of them.

The scratch route ends with 0 violations on the tie nets. Its final count of
about 22,700 markers lies between start nets left with their wires outside
the held windows and the blockages, which only that session has, and none
names a tie net.

2. Placement and reach
======================

The free area of release 1.3 (fill and decoupling cells) is 24,687 um2, of
which the spares take 91.2 um2 (specification, section 14.3). 724 fill and
decoupling cells gave way and 826 smaller ones were put back around the
spares. ``make spare-reach`` measures every register and clock gate against
the complete clusters of the final DEF::

    Unit                     Registers Clock gates Largest um Mean um
    g_pe[0]                      1,416           0      27.51   15.34
    u_boundary_pe                2,214           0      28.40   14.34
    u_capture_buffer             1,333           4      27.70   14.20
    u_config_port                  258           1      27.27   16.65
    u_factor_store               1,128          19      28.84   15.47
    u_flush_unit                   873           4      28.00   15.68
    u_reset_sync                     4           0      18.55   12.74
    u_scheduler                  3,659          42      27.62   14.43
    u_weight_history               860           2      26.81   14.14
    top                              0         319      26.86   14.46
    PASS 12,136 registers and clock gates, 12,136 within 30.0 um of 37 complete clusters, 0 listed beyond, largest 28.84 um

No register is listed as beyond reach. With cluster 012 deleted from the DEF
the check fails on three registers of ``u_boundary_pe`` at up to 31.89 um
(``runs/own_checks_failing.rst``).

3. Record run R20
=================

R20 was ``make signoff SIGNOFF_OPTIONS=--record`` at commit 15dd977, in the
development build with 8 threads. Two sign-off runs before it at commits
9d610e9 and 89cf418 stopped on items that the configuration had misstated,
and neither was recorded:

- ``frozen`` failed ``clock_tree`` and ``logic`` with 111 changes, the spare
  registers (``spare_000_sdfh_l_0 (added)`` and so on). The sign-off counts
  a register as a new sink of the tree and new logic even when its clock is
  tied low. ``except = ["spare_*"]`` now names them, with that reason.
- ``goals`` failed ``nets_rerouted: 74 (at most 0)``. The sign-off counts
  every new net as rerouted, so the 74 tie nets are the whole figure. The
  goal is now exactly 74, and ``make start-nets`` shows that none of the
  75,462 start nets changed.

R20 gave::

    PASS  frozen       22 of 22 items passed
    PASS  goals        13 of 13 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The run took 32 minutes, most of it the sign-off, and every own check passed
in the same run, among them the proof of the final netlist against the RTL
(``make equiv-final``), the eight scan chains with the 111 spare registers
off them, the SLVT share (4.4%), the clock reports before and after the
stage, ``make spare-reach``, ``make start-nets`` and ``make leakage``. The
sign-off's summary line was::

    SIGNOFF PASS nulling_engine_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off counted ``cells_added`` 703, ``cells_removed``, ``cells_moved``
and ``cells_resized`` 0 and ``nets_rerouted`` 74. The 724 fill and
decoupling cells that gave way, and the 826 put back, are counted in none of
these figures, and ``placement`` does not hold them either. ``drc`` found 0
violations beyond the 99,672 stock markers on the 129 windows that it
sampled, and ``lvs`` passed with the spares and their tie nets.

4. Before and after
===================

Release 1.3's figures come from record run R16, release 1.4's from R20.

==================================== =========================== ===========================
Figure                               R16 (release 1.3)           R20 (release 1.4)
==================================== =========================== ===========================
Standard cells placed                67,090                      67,793 (703 spares)
Setup, ``func``, SS / TT / FF (ps)   +19.28 / +216.75 / +281.47  +19.14 / +216.75 / +281.47
Hold, ``func``, SS / TT / FF (ps)    +31.26 / +18.08 / +11.76    +31.26 / +18.08 / +11.76
Setup, ``shift``, SS / TT / FF (ps)  +282.74 / +351.27 / +388.77 +282.74 / +351.28 / +388.77
Hold, ``shift``, SS / TT / FF (ps)   +31.26 / +18.08 / +11.76    +31.26 / +18.08 / +11.76
Clock insertion and skew, SS (ps)    307.8 / 50.9                307.8 / 50.9
Mean clock arrival, SS (ps)          256.17                      256.17
Port register spread (ps)            28.71                       28.71
``power_mw``                         159.507                     159.508
Internal / switching / leakage (mW)  104.808 / 11.112 / 2.786    104.808 / 11.113 / 2.787
Standard-cell leakage, SS (uW)       783.8                       786.6 (spares 2.74, 0.35%)
Standard-cell leakage, TT (uW)       107.1                       107.3 (spares 0.25, 0.23%)
Static IR drop                       1.609% (11.265 mV)          1.609% (11.265 mV)
SLVT share                           4.4% (2,954 cells)          4.4% (2,954 cells)
Utilization of the core              53.73%                      53.89%
Wire length (um)                     783,870                     784,395
Cells added / removed / moved        0 / 0 / 0                   703 / 0 / 0
Cells resized / nets rerouted        10,125 / 0                  0 / 74 (new tie nets)
==================================== =========================== ===========================

The setup slack at SS fell by 0.13 ps, the coupling of the new tie wires to
their neighbours, and the power rose by 0.001 mW, within the goal of
159.51 mW. The clock report gives the same insertion and skew at every
corner to 0.1 ps, with the 111 spare registers left out. Five of the six
hand-off SDC files are identical to release 1.3's. ``shift`` at SS changed,
because the reference register's arrival moved with the new wires. The
comparison of the integration notes (section 2.3) passes in every mode and
corner.

5. Guard band
=============

``make guard-band`` timed release 1.4's final layout in the flow, on the
final SPEF (the sign-off's extraction), at every endpoint whose slack in the
sign-off's own timing of mode ``func`` in R20 lies within 40 ps of the
worst: 1,136 setup endpoints at SS (19.14 to 59.14 ps) and 20,357 hold
endpoints at FF (11.76 to 51.76 ps). The differences, flow minus sign-off,
are listed below in ps.

============= ========== ========== ========= ========= ====================
Check         Endpoints  Least      Most      Mean      20 worst endpoints
============= ========== ========== ========= ========= ====================
Setup at SS   1,136      -34.891    +0.126    -1.385    -0.459 to +0.001
Hold at FF    20,357     -14.299    +0.997    -0.062    -0.057 to +0.030
============= ========== ========== ========= ========= ====================

The flow is seldom above the sign-off. For setup it is at most 0.126 ps
above (``g_pe[0].u_internal_pe.s_im_xj_re_2[0][17]``), well inside the
4.062 ps of release 1.3's guard band. For hold it is up to 0.997 ps above,
at the write-data and read-address pins of the regfile macro
``u_factor_store.g_rbank[5]``, whose hold slack is 27.6 ps or more. The hold
floor of 11.7 ps rests on the 20 worst endpoints, where the flow lies at
most 0.030 ps above, so it still covers the block's worst hold endpoint but
not these macro pins. The flow lies below the sign-off by more than 1 ps at
310 setup and 353 hold endpoints, up to 34.9 ps at
``u_boundary_pe.s_wide_im_11[41]``.

The difference lies in the timer, not in the parasitics or the session. At
that endpoint the layout tool gave +20.24 ps with one corner loaded and with
the SPEF read before the constraints, as with three corners. OpenROAD, on
the same DEF, SPEF, Liberty and constraints, gave +55.13 ps, the sign-off's
figure. On the path from ``u_boundary_pe.s_wide_im_10[0][12]`` the two
timers agree to 0.5 ps at every cell but five: one AO332x1 (+5.4 ps in the
layout tool) and four FAx1 carry outputs (+7.0 to +8.5 ps each). The
Liberty of both cells gives several arcs between the same pins, each under
a ``when`` condition. The hold endpoints at the regfile pins were not
traced. The layout tool is thus pessimistic where such cells lie on a path,
which the guard band of the swap already took as a difference of either
sign (``tools/README.rst``).

6. Release run R21
==================

R21 was ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of
commit 29b2e8f with an empty build folder, 8 threads, in 83 minutes, beside
two CI runs. It built releases 1.0, 1.1, 1.2 and 1.3, the spares of release
1.4, the own checks and the views of releases 1.3 and 1.4, and ran the whole
sign-off::

    PASS  lock         2 of 2 items passed
    PASS  frozen       22 of 22 items passed
    PASS  goals        14 of 14 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS nulling_engine_eco4: 31 passed; not applicable: antenna, rebuilt, levels

The final DEFs of releases 1.0, 1.1, 1.2 and 1.3 were ab56d4bb, 9389a07c,
ce3d5d99 and 81f888dd, as in runs R16 to R18, and release 1.4's was
8ac6a92a, as in R20. Every figure of its report equals R20's but the RTL
simulation time (8.3 s against 11.9 s). Every own check passed in the same
run, among them ``make spare-reach`` (largest 28.84 um), ``make start-nets``
(no start net changed), the proof of the final netlist, the scan chains,
the clock reports and the SDC comparison of both releases' views. The
commits after 29b2e8f add records and documents and change only the CI
target of the Makefile.
