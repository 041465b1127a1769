.. ============================================================================
.. r29_compact.rst : compact outline, runs R29 to R31
.. ============================================================================

=========================================
R29 to R31: compact outline, release 3.0
=========================================

Release 3.0 is release 1.5 at 1.1 GHz on a 3:1 outline of 48,854 um2, 80%
of release 1.5's die. Run R29 is the development of the floorplan on this
machine's build of releases 1.0 to 1.5, whose final DEFs equal the known
ones (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd, 8ac6a92a, e1b67aba): five
floorplan trials, the routed layout of 3.0-flow and the sign-off's slack
check on it. R30 is the record run and R31 the release run of release 3.0, and R32 and
R33 run the release bars of releases 2.0 and 1.5 again from a fresh clone.
Release 1.5's figures below are those of its record run R23.

1. Floorplan trials
===================

Release 1.5's RTL was synthesized again at 909 ps and gave release 1.5's
netlist (52,936 cells, 5.5% SLVT). Each trial was placed and judged before
any clock tree by ``make RELEASE=3.0-flow place path-classes
floorplan-trial``: the placed setup slack by path class under ideal clocks,
the density of each region's placeable area, the global route with the
route stage's layer adjustment and its congestion map
(``scripts/congestion_map.py``), and from trial 2 on the route stage. The
trials are listed in the specification, section 17.4, and summarized below.

===== ============================================= ========= ====== =========
Trial Change against the trial before                PE worst  Edges  Route
                                                     ps               violations
===== ============================================= ========= ====== =========
1     Release 1.5's channels, spans in um            +11.5     108    not run
2     Capture channels 16.2 to 21.6 um               -15.0     98     819
3     Register-file backs 2.52 to 6.52 um            -49.5     363    0
4     Capture channels 18.9 um, factor span east     -0.8      127    577
5     Every macro's pin column centred on M5         -9.3      67     0
===== ============================================= ========= ====== =========

"Edges" counts the gcell edges over the global router's adjusted capacity
after its last pass. Every one of them had free tracks in every trial::

    [INFO GRT-9010] 67 gcell edges exceed the adjusted capacity by 67 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (334.0, 67.3) (336.3, 69.5) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.

The first floorplan (trial 1) kept release 1.5's capture channels of
16.2 um. Its congestion map showed the overflow at the mouths of both
capture channels in the spine and along the pin edge of C4 and C5. A
capture channel carries the 521 signal pins of each of its two facing SRAMs
to the spine, about 1,040 vertical tracks at the mouth, more than 16.2 um of
M3, M5 and M7 offer at the route stage's adjustment. Channels of 21.6 um
(trial 2) cleared the mouths, but the processing region lost 10.8 um and
its placed slack fell to -15.0 ps, and to -49.5 ps once the register-file
columns took release 1.5's 6.52 um between backs (trial 3). Channels of
18.9 um (trials 4 and 5) kept the mouths clear.

Trials 2 and 4 stopped in the detailed router::

    [WARNING DRT-9910] 819 violations are left after 5 rounds; this layout does not close.
    [WARNING DRT-9910] 577 violations are left after 5 rounds; this layout does not close.

Every violation lay at the pin column of a register file (x 228.3 and
247.4 um in trial 2, x 253.2 um in trial 4), mostly spacing, shorts and
end-of-line rules on M4 between a pin's net and the macro's supply::

    ('Lef58EolKeepOut', 'net:_012965_ net:VDD', '228.2880', '2.6400', '228.3130', '2.6400', 'M4')

In each such column an M5 track ran through the middle of the 24 nm pins,
12 nm from their edge. The router then reached the pins by vias from that
track, and the via enclosures came within the end-of-line distance of the
macro's own M4 supply stripes, 24 nm behind the pins. Release 1.5's
west-facing register files lay 6 and 11 nm off a track, and its flow moved
only east-facing macros off the tracks. On the compact outline every macro
is now moved west, by less than one M5 pitch, until its pin column lies
midway between two tracks (``flow/macros.tcl``, ``PIN_COLUMN_CENTRE``).
Trial 5 then routed with no violation.

Trial 5 is the chosen floorplan. The rest of its overflow, 60 of 67 edges,
lies along the pin edge of C4 and C5, where the write-data bus that all
eight capture SRAMs share runs over the SRAMs on M6 between the two
channels. Release 1.0's placement on release 1.5's floorplan, which routed
clean, overflows 28 edges in the same script, 10 of them at the same pin
edge and 17 at the pin edge of C2 and C3.

The IR-drop estimate of the placed trials (``make ir-trial``) was 2.50%
(trial 1), 2.42% (trial 2) and 2.36% (trial 5), against 2.02% on release
1.0's placement, where the sign-off measured 1.61%. The grid was kept at
release 1.5's straps (specification, section 17.6).

2. Layout of 3.0-flow and the swap floor
========================================

The chosen floorplan ran through the clock tree, routing and the ECO stage
(``make RELEASE=3.0-flow finish``). The flow's worst slack after each step
is given in the specification, section 17.9. The sign-off's slack check on
the routed layout (``make RELEASE=3.0-swap guard-signoff``) gave::

    figures: period_ns=0.909 setup_slack_ns=0.032544 hold_slack_ns=0.01344

``make RELEASE=3.0-swap guard-band`` compared the swap stage's timing with
it at the 20 worst endpoints::

    guard_band: setup at SS, 20 endpoints from 32.544 ps, flow minus sign-off from -3.756 to -0.064 ps, mean -0.710 ps
    guard_band: hold at FF, 20 endpoints from 13.440 ps, flow minus sign-off from -0.010 to +0.027 ps, mean +0.003 ps

The flow reads no endpoint above the sign-off at SS, so the swap's setup
floor is release 1.5's 19.1 ps (design review CO1). The swap took 10,218
cells to slower flavours in 73 batches and ended at +19.12 ps setup and
+13.24 ps hold in the flow. The spare stage placed 44 clusters of
836 cells, with the centres chosen for 24 um of reach (margin 6 um).
Packing moved them by up to 5.4 um, and the largest distance from a
register or clock gate to a complete cluster was 29.40 um. One tie net,
``spare_003_hi``, had a violation after the ties were copied and was routed
again in the whole layout, with no start net rewired.

3. Record run R30
=================

Record run R30 (``make RELEASE=3.0 signoff SIGNOFF_OPTIONS=--record`` at
commit a2d6fea with the documents of this record uncommitted, development
build, 8 threads, 71 minutes) built the views of release 3.0 and of release
1.5, ran every own check and the whole sign-off of
``signoff/nulling_engine_compact.toml``::

    PASS  frozen       2 of 2 items passed, 248 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 147 s
    SIGNOFF PASS nulling_engine_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals are the die area (48,854.4 um2, at most 48,900), setup at SS
(+19.17 ps, at least 15) and the three cycle bounds. The sign-off wrote the
release's 16 figures to ``runs/signoff.csv``. The own checks passed in the
same run: the target check, equivalence of the final netlist with the RTL,
the scan shift through all eight chains, the four-state simulation, SLVT
share 3.8%, utilization 67.45%, the clock report at every corner, the bus
slack of 64 segments, spare reach (none listed) and start nets, the
hand-off SDC comparison, and ``make RELEASE=3.0 view-changes`` against
release 1.5 (pin order of 586 pins identical, 588 ports with the same
direction, layer and edge in the LEF). The figures against release 1.5 are
listed below. Region densities are cell area over the placeable area
without macros and halos (``scripts/floorplan_trial.tcl`` on each final
database).

=================================== =========================== ===========================
Figure                              Release 1.5 (R23)           Release 3.0 (R30)
=================================== =========================== ===========================
Die, core                           61,126 um2, 58,690 um2      48,854 um2, 46,680 um2
Utilization of the core             53.89%                      67.45%
Density, capture and its spine      33.0%, 43.4%                46.7%, 57.3%
Density, processing and its spine   31.5%, 41.1%                45.2%, 53.9%
Density, history, block             23.3%, 28.9%                31.9%, 43.5%
Cells synthesized, placed           52,936, 67,793              52,936, 66,518
SLVT share                          4.4%                        3.8%
Setup, ``func``, SS / TT / FF (ps)  +19.15 / +217.83 / +281.52  +19.17 / +189.95 / +265.45
Hold, ``func``, SS / TT / FF (ps)   +31.26 / +18.08 / +11.76    +32.22 / +20.26 / +13.24
Setup, ``shift``, SS / TT / FF (ps) +282.74 / +351.28 / +388.77 +287.79 / +357.65 / +393.84
Hold, ``shift``, SS / TT / FF (ps)  +31.26 / +18.08 / +11.76    +32.22 / +20.26 / +13.24
Clock insertion and skew, SS (ps)   307.8 / 50.8                289.0 / 30.9
Clock insertion, TT and FF (ps)     see R23                     224.2, 193.8
Power on the workload               159.51 mW                   158.89 mW
Static IR drop                      1.61% (11.27 mV)            1.40% (9.83 mV)
Standard-cell leakage, SS and TT    786.6, 107.3 uW             719.9, 96.5 uW
Wire length                         784,726 um                  761,307 um
Global route of the route stage     62 then 47 edges (1.0)      116 then 92 edges
Router violations                   0                           0
Re-estimate, rmw, restore           20,861, 8, 3                20,861, 8, 3
=================================== =========================== ===========================

The global-route figures count gcell edges over the router's adjusted
capacity at the first and last pass of the route stage. No gcell edge
overflowed without free tracks in either route stage. Power, IR drop and
the SRAM read paths rest on the typical-only SRAM views and are estimates. The static drop came out below both release 1.5's and the
placement estimate of 2.36%, which took one toggle rate for every net.

The flow's slack against the sign-off's at every endpoint within 40 ps of
the worst (``make RELEASE=3.0 guard-band`` on R30)::

    guard_band: setup at SS, 1108 endpoints from 19.168 ps, flow minus sign-off from -17.229 to +0.278 ps, mean -0.928 ps
    guard_band: hold at FF, 20567 endpoints from 13.241 ps, flow minus sign-off from -18.823 to +2.285 ps, mean -0.069 ps

4. Release runs R31 to R33
==========================

Release run R31 (``make RELEASE=3.0 signoff SIGNOFF_OPTIONS=--release`` in
a fresh clone with an empty build folder at commit 062adff, 8 threads, 91
minutes, beside R33 and CI) rebuilt releases 1.0 to 1.5 with their known
final DEFs and release 3.0's steps with the DEFs of R30 (3.0-flow b90f3b8f,
3.0-swap 0a436190, release 3.0 a6a73554), each GDS with R30's checksum, ran
every own check and the whole sign-off with the release bars::

    PASS  frozen       2 of 2 items passed, 195 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 141 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_compact: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of its report equals R30's but ``rtl_simulation_s``.

Run R32 (``make RELEASE=2.0 signoff SIGNOFF_OPTIONS=--release`` in a fresh
clone with an empty build folder at commit a2d6fea, 99 minutes) rebuilt
releases 1.0 to 1.5 and 2.0 to their known final DEFs (2.0 e5f23ead) and the
GDS checksums of ``runs/gds_checksums.rst``, and gave::

    PASS  frozen       4 of 4 items passed, 194 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_1g25: 31 passed; not applicable: antenna, rebuilt, levels

Run R33 (``make RELEASE=1.5 signoff SIGNOFF_OPTIONS=--release`` in R32's
clone after R32, 48 minutes) signed off release 1.5 on its final DEF
e1b67aba again::

    PASS  frozen       15 of 15 items passed, 228 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nulling_engine_eco5: 31 passed; not applicable: antenna, rebuilt, levels

The commits after a2d6fea and 062adff add records and documents only. CI
(``.ci/run`` in a clean clone with an empty home folder) passed at 062adff
in 14.2 minutes with 14 steps, beside R31 and R32.

5. Not checked
==============

- The packing margin of the spare clusters (6 um) was taken from release
  2.0's spread, and the compact layout's own spread (5.4 um) was measured
  only by the spare stage of the record layout; no spare stage ran on a
  floorplan trial.
- The global route's overflow at the pin edge of C4 and C5 was judged
  against release 1.0's placement and the detailed router, not removed.
- The IR estimate of a placement read 0.4 points above the sign-off on
  release 1.5 and 0.96 points above it on release 3.0; it serves to compare
  grids, not to predict the sign-off's figure.
- The record run ran in the development build, with the documents of this
  record uncommitted; the release run R31 repeated it from a fresh clone.
