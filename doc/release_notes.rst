============================
Nulling engine release notes
============================

The nulling engine (``nulling_engine``) has had eight releases, each signed
off on its own layout. Release 1.0 was laid out by the whole flow, from
synthesis to routing. Releases 1.1 and 1.2 are functional ECOs, release 1.3
is a threshold-voltage swap, release 1.4 adds spare cells and release 1.5 is
a metal-only fix on them, each made on the signed-off layout of the release
before. Release 2.0 is the 1.25 GHz grade of release 1.5, laid out anew on
its outline, pins and macro placement. Release 3.0 is release 1.5 at 1.1 GHz
laid out anew on a compact outline. The releases are described below,
newest first, with the runs that signed them off and the items that each
closed and left open, after the hand-off and check fixes that apply to the
three products that ship. The last section records the RTL freeze, after which
every RTL change was made as an ECO.

1. Hand-off and checks of releases 1.5, 2.0 and 3.0
===================================================

**Signed off and released again.** Each product is signed off in a fresh
clone with an empty build folder, with the limits and constraints below.
Release 1.5: release run R42 (``make signoff SIGNOFF_OPTIONS=--release`` at
commit a736da4) gave SIGNOFF PASS with the release bars, 31 checks passed,
on final DEF fa25af3f; its record run R35 at commit 7cab5f6 ran in the
development build. Releases 3.0 and 2.0: record runs R36 and R37 (``make
RELEASE=... signoff SIGNOFF_OPTIONS=--record`` at commit 7cab5f6) gave
SIGNOFF PASS with 30 checks passing each, and release runs R40 and R41 in
the same clones brought to commit b3115af SIGNOFF PASS with the release bars, 31
checks passed each. Every clone rebuilt releases 1.0 to 1.4 to their known
final DEFs and release 1.5 to fa25af3f. The commits after 7cab5f6 add
records and documents alone. CI passed at commit 7cab5f6 in 23.4 minutes
(run R38).

The three products keep their function, RTL, ports, pins, outlines and
macro placement. The hand-off views of all three are written again, and a
chip takes them whole.

- Release 2.0's SDC: the functional SDC files of the 1.25 GHz grade named
  909 ps, because the rule that writes them took the 1.1 GHz constraints.
  They are written from the grade's constraints and name 800 ps, and the
  read-back of the views fails on a clock period that differs from the
  product's limits. It was seen failing on the old file.
- ``scan_en``: mode ``shift`` times both values of ``scan_en`` with the scan
  ports' 4 ns budget, and the hand-off SDC of mode ``shift`` carries it. One
  scan enable (eight in release 2.0) sat on the port net, where it missed
  hold by up to 44.5 ps. It now hangs on the buffer tree: in the products'
  ECO stage, and in release 1.5's metal-only fix, which keeps M7 and V6 of
  release 1.4. The reset crossing is listed in mode ``shift`` as well.
- Size bar: the limits of all three products set 52,000 planned cells, so
  synthesis may hold 78,000 (52,936 and 55,346).
- Register comparison: the list of arrays whose bits synthesis names by
  element no longer takes in the scheduler's plain boundary registers.
- CI places and proves the shipped RTL with both products' constraints and
  floorplans (2.0-flow and 3.0-flow, which read release 1.5's pins from
  ``flow/pins_1.5.def``), beside release 1.0's flow.
- Open: releases 1.0 to 1.4 keep the scan enable on the port net and are not
  signed off again. CI took 23.4 minutes, over its 20-minute aim, beside the
  three record runs. Every other open item of releases 1.5, 2.0 and 3.0
  stands as listed below. The run record is ``runs/r34_handoff.rst``.

2. Release 3.0
==============

**Signed off and released.** Release run R31 (``make RELEASE=3.0 signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty build folder at
commit 062adff, 91 minutes) gave SIGNOFF PASS with the release bars
applied, 31 checks passed, ``frozen`` 2 of 2, ``goals`` 5 of 5, ``record``
18 of 18 and the three planted faults caught, and every own check passed in
the same run. It rebuilt releases 1.0 to 1.5 with their known final DEFs
and release 3.0 with the final DEF of record run R30 (a6a73554), and every
figure but the RTL simulation time equals R30's. R30 (``make RELEASE=3.0
signoff SIGNOFF_OPTIONS=--record`` at commit a2d6fea, 71 minutes) gave
SIGNOFF PASS with 30 checks passing. Releases 2.0 and 1.5 passed their
release bars again at commit a2d6fea from a fresh clone (runs R32 and R33,
final DEFs e5f23ead and e1b67aba). CI passed at commit 062adff in 14.2
minutes.

Release 3.0 is the nulling engine for a cost-down chip at 1.1 GHz. It has
the function, RTL, ports, pin order on every edge, clock pin corner and 21
macros of release 1.5, laid out anew on a 3:1 outline of 378.54 um by
129.06 um (48,854 um2, 80% of release 1.5's die), with its own synthesis
and layout at 909 ps (specification, section 17).

- Limits: ``signoff/nulling_engine_compact.limits.toml`` equals the
  specification's limits item by item but for the die-area goal (at most
  48,900 um2), which ``make limits-compare`` shows in CI for both derived
  products. It was seen failing on a copy with the cell ceiling changed as
  well. The sign-off configuration holds release 1.5's ports and pin order
  frozen and has a goal of at least 15 ps of setup slack at SS (design
  review CO1). The target check is set per release to the core size and the
  die-area limit, and was seen failing on release 1.5's outline (CO3).
- Floorplan: the core is fixed by size (374.22 x 124.74 um, 231 row pairs,
  6,930 sites), and the macro spans are set in um. Five trials were judged
  at placement and global route (specification, section 17.4). The capture
  channels are 18.9 um, and every macro's pin column is centred between two
  M5 tracks, since a track through the middle of a register file's pins
  left 577 to 819 router violations. The processing region stands at 42% of
  its placeable area, so the plan's fallback was not needed (CO4).
- Pins: each edge is placed as one ordered run in the order read from
  release 1.5's final DEF and read back by the floorplan stage (CO2).
- Layout: placement, clock tree, routing and the ECO stage, then release
  1.3's threshold-voltage swap with a setup floor of 19.1 ps, since the flow
  read no endpoint above the sign-off on the routed layout (10,218 cells,
  SLVT from 11.5% to 3.8%), and release 1.4's spare cells, 44 clusters of
  836 cells chosen with a margin of 6 um, every register and clock gate
  within 29.40 um of a complete cluster and none listed (CO5).
- GDS: every release's stream is now written without time stamps and with
  its own library name, so that one final DEF gives one file. The dates of
  the library and structure headers were the only difference between two
  writes, and every layer of releases 1.5 and 2.0 compared unchanged
  (``runs/gds_checksums.rst``).
- Sign-off: R30 measured setup +19.17 ps at SS (goal at least 15 ps),
  hold +13.24 ps at FF, clock insertion 289.0 ps and skew 30.9 ps at SS,
  158.89 mW and 1.40% IR drop on the workload (estimates), SLVT 3.8%,
  66,518 cells, 67.45% utilization, standard-cell leakage 719.9 uW at SS.
  The bench passes on the RTL and both netlists with read-modify-write 8,
  restore 3 and re-estimate 20,861 cycles.

Closed in release 3.0: the compact outline of 48,854 um2 with SIGNOFF PASS
in the record run, release 1.5's ports and pin order on every edge, the
setup bar of 15 ps after the swap, the spare reach within 30 um with none
listed, a GDS that one DEF writes to the same bytes, and design review rows
CO1 to CO5.

Open after release 3.0:

- The global route of the compact floorplan overflows the router's
  adjusted capacity at the pin edge of C4 and C5 (67 gcell edges at
  placement, all with free tracks); the layout routes with no violation.
- The spare clusters' packing margin was taken from release 2.0 and
  measured on the record layout only (5.4 um of 6).
- Release 3.0's spare clusters are its own, so a metal-only fix must be
  planned for each product.
- Carried over from release 1.5: the items listed in section 4 but its own
  spare reach list and M1 frozen item.

3. Release 2.0
==============

**Signed off and released.** Release run R27 (``make RELEASE=2.0 signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty build folder at
commit 94074dc, 104 minutes) gave SIGNOFF PASS with the release bars
applied, 31 checks passed, ``frozen`` 4 of 4, ``record`` 18 of 18, the goals
4 of 4 and the three planted faults caught, and every own check passed in
the same run. It rebuilt releases 1.0 to 1.5 with their known final DEFs
(ab56d4bb, 9389a07c, ce3d5d99, 81f888dd, 8ac6a92a, e1b67aba), and its final
DEF of release 2.0 (e5f23ead) and every figure but the RTL simulation time
equal those of record run R26. Release 1.5 passed the release bars again in
run R28 (``make RELEASE=1.5 signoff SIGNOFF_OPTIONS=--release`` at commit
94074dc, in the development build) with its final DEF e1b67aba. CI passed
at commits b7ee86e and b3089ec in 12.9 and 12.8 minutes.

Release 2.0 is the nulling engine for a chip variant clocked at 1.25 GHz. It
has the function, RTL, ports, outline, pin order, macro placement and LEF of
release 1.5, so that it drops into the same chip floorplan, and its own
synthesis and layout at 800 ps (specification, section 16).

- Limits: ``signoff/nulling_engine_1g25.limits.toml`` equals the
  specification's limits item by item but for the functional period (0.800
  ns) and the SRAM estimates (2.85 and 1.37 mW), which ``make
  limits-compare`` shows in CI. It was seen failing on a copy with the cell
  ceiling changed as well. The lock check passes on the grade's
  configuration and notes that its limits are its own (design review SG2).
- Trial: release 1.5's RTL synthesized at 800 ps (55,346 cells, 9.6% SLVT)
  and placed on release 1.5's floorplan met every path class at SS under
  ideal clocks, the PE arithmetic least at +3.8 ps, with no endpoint below
  0 ps (``make RELEASE=2.0-flow path-classes``). The whole flow then closed,
  so no register rank was added. The RTL, the pipeline depths, the cycle
  counts, the reverse patches and the checksums of releases 1.0 to 1.4 are
  unchanged, and the grade needs no define (SG1).
- Layout: the floorplan takes release 1.5's core size and every signal pin
  from its final DEF, since the pin placer's choice follows the netlist
  (499 pins moved in the first trial). Placement, clock tree, routing and
  the ECO stage run as in release 1.0, then release 1.3's threshold-voltage
  swap (12,838 cells, SLVT from 17.6% to 6.7%, leakage at SS from 1,535 to
  939 uW) and release 1.4's spare cells, 45 clusters of 855 cells chosen
  for the new placement. The spare stage now ends with the router's rule
  check, and a tie net that the held scratch session could only route
  through a neighbour is routed again in the whole layout.
- Sign-off: ``signoff/nulling_engine_1g25.toml`` holds release 1.5's ports,
  pins, pin order and outline frozen, with the released bench's twelve
  runs. Record run R26 (``make RELEASE=2.0 signoff SIGNOFF_OPTIONS=--record``
  at commit d360bef, 58 minutes) gave SIGNOFF PASS with 30 checks passing:
  setup +3.6 ps at SS and 800 ps, hold +12.2 ps, clock insertion 308.7 ps
  and skew 39.9 ps at SS, 181.08 mW and 1.88% IR drop on the workload
  (estimates), SLVT 6.6%, 68,183 cells, 54.02% utilization.
- Bench: the locked bench passes on the RTL and both netlists at 800 ps
  with the figures of release 1.5 (read-modify-write 8, restore 3,
  re-estimate 20,861 cycles), and every timed collision case prints the
  same edges as at 909 ps. The array's unit bench passes at two internal
  PEs (SG4).

Closed in release 2.0: the 1.25 GHz grade with SIGNOFF PASS at 800 ps,
release 1.5's outline, pins, pin order, macro placement and LEF kept, the
spare reach within 30 um for every register and clock gate, and design
review rows SG1 to SG4.

Open after release 2.0:

- Setup margin at 800 ps is 3.6 ps at SS. The flow's slack reads up to
  2.6 ps more than the sign-off's at port input registers (``make
  RELEASE=2.0 guard-band``), within 0.5 ps at the 20 worst endpoints.
- Release 2.0's spare clusters are not those of release 1.5, so a
  metal-only fix must be planned for each grade.
- Carried over from release 1.5: the items listed in section 4 but its own
  spare reach list and M1 frozen item, which belong to release 1.5's layout.

4. Release 1.5
==============

**Signed off and released.** Release run R24 (``make signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty build folder at
commit 6f3cbc5, 76 minutes) gave SIGNOFF PASS with the release bars applied,
31 checks passed, ``frozen`` passing (15 of 15), ``record`` passing (18 of
18), the goals passing (13 of 13) and the three planted faults caught, and
every own check passed in the same run. It rebuilt releases 1.0 to 1.4 with
their known final DEFs (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd, 8ac6a92a),
and its final DEF (e1b67aba) and every figure but the RTL simulation time
equal those of record run R23 (``make signoff SIGNOFF_OPTIONS=--record`` at
commit ec4a2aa), which wrote the 16 figures of the release 1.5
configuration to ``runs/signoff.csv``. Both are recorded in
``runs/r22_metal_eco.rst``. CI passed at commit eb5c026 in 9.2 minutes.

Release 1.5 corrects what a review of release 1.4's datasheet, RTL and bench
against the requirements found (design review, rows RV1 to RV3), and makes
its one RTL change on release 1.4's routed layout in metal alone, with the
spare cells that release 1.4 placed for it.

- RV1: a drop counter's clear or the DISCARDED clear took priority over an
  event in the same cycle, so a drop or a discarded burst met by its clear
  was lost. From release 1.5 the event is kept: the counter reads 1 and
  DISCARDED reads 1 (interface datasheet, sections 7.2 and 8). RV2: a
  HISTORY_DATA read of an H0 word can respond after edge L+11, not L+10,
  when restores and a flush write take H0 for four cycles in a row; the
  datasheet now gives L+11 (section 6.4) and no RTL changes. RV3: a write of
  a clear bit alone to CONTROL also writes CAPTURE_ENABLE to 0, which
  section 7.2 now says.
- The datasheet rows were written first, then the bench cases
  ``clear_collision``, ``history_deadline`` and ``control_clear``, chained
  onto three of the twelve runs. ``clear_collision`` failed seven checks on
  release 1.4's RTL and ``history_deadline`` three reads against the old
  bound; ``control_clear`` passes on release 1.4, whose RTL it describes, and
  was seen failing on two patched copies of the configuration port.
  ``clear_collision`` stays listed for releases 1.0 to 1.4 in ``tb/pending``.
  The cases pass on the new RTL, the synthesized netlist and the final
  netlist.
- The plan (specification, section 15) takes the logic difference from the
  equivalence tool: of 52,914 compare points between release 1.4's final
  netlist and the new synthesis, four differ, bit 0 of each drop counter and
  DISCARDED, each only when its clear, its event and no core reset meet. The
  fix uses 13 spares of clusters 027 and 030 and taps start nets near them.
  The reset is taken from leaves of its buffer tree, because a first trial
  that tapped its root made the scheduler's reset path -96.4 ps at SS.
- The stage (``make metal-eco``, ``flow/metal_eco.tcl``) moves 45 pins on
  release 1.4's final database and routes the 34 changed nets on M2 to M6 in
  a scratch session in which every other net is held as a special net. It
  ends with the router's rule check, which found two end-of-line keep-out
  violations in a trial that held the nearby wires as blockages, and none
  since. ``make start-nets`` shows that exactly the 34 listed nets changed,
  and ``make mask-changes`` that only M2 to M6 and V1 to V5 changed in the
  GDS.
- The sign-off configuration is ``signoff/nulling_engine_eco5.toml``. Its
  ``[frozen]`` table starts from release 1.4's final DEF and keeps the
  ports, pins, pin order, outline, placement, base layers and clock tree,
  and the layers M7 to M9, V0 and V6 to V9. Its goals hold
  ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at 0, ``nets_rerouted`` at exactly 34, setup at SS at least 15 ps, hold at
  least 11.665 ps and ``power_mw`` at most 159.51 mW.
- The README is short, with the release sections moved to these notes, and
  the CI summary line counts the steps that ran.

Closed in release 1.5: RV1 to RV3, with their bench cases; the metal-only
fix with SIGNOFF PASS and ``frozen`` passing on the base layers; setup
+19.15 ps at SS and hold +11.76 ps at FF; power 159.509 mW; clock insertion
307.8 ps and skew 50.8 ps at SS, within 0.1 ps of release 1.4; IR drop
1.61%; SLVT share 4.4% as before.

Open after release 1.5:

- The 493 registers and clock gates whose nearest complete spare cluster
  is now beyond 30 um (at most 37.23 um) are listed in
  ``flow/spare_far_1.5.tsv``, with the reason.
- The L+11 bound rests on reasoning and on one swept strobe pattern, not on
  an exhaustive search.
- The M1 enclosures of the new V1 vias count as M1 changes in the
  sign-off's frozen check, so M1 is not among its frozen layers, though the
  GDS comparison finds M1 unchanged.
- The layout tool's timer is up to 34.9 ps more pessimistic than the
  sign-off's at FAx1 and AO332x1 cells, and up to 1.0 ps optimistic on hold
  at the pins of regfile ``u_factor_store.g_rbank[5]``, which is not traced.
- Carried over: the 40% leakage target of release 1.3 (best 32.39%, in
  ``tb/pending``), typical-only SRAM views (power and IR figures are
  estimates), the Liberty views that a chip must read again, the spare
  cells' untestable stuck-at faults (no ATPG), one scan chain one flop
  longer, the 2.3 um clock-leaf taper, five surviving mutants without formal
  proof, and INTERNAL_PES = 2 tested only in a unit bench.

Releases 1.0 to 1.4 are built by ``make`` in ``build/release-1.0`` to
``build/release-1.4``, and ``make RELEASE=1.4 signoff`` (or 1.3 to 1.0)
signs one off. Their benches now hold the release 1.5 cases, and their
``clear_collision`` runs are listed in ``tb/pending``.

5. Release 1.4
==============

**Signed off and released.** Release run R21 (``make signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty build folder at
commit 29b2e8f, 83 minutes) gave SIGNOFF PASS with the release bars applied,
31 checks passed, ``frozen`` passing (22 of 22), ``record`` passing (18 of
18), the goals passing (14 of 14) and the three planted faults caught, and
every own check passed in the same run. It rebuilt releases 1.0 to 1.3 with
their known final DEFs (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd), and its final
DEF (8ac6a92a) and every figure but the RTL simulation time equal those of
record run R20. The commits after 29b2e8f add records and documents and change
only the CI target. Record run R20 (``make signoff SIGNOFF_OPTIONS=--record``
at commit 15dd977, in the development build) gave SIGNOFF PASS with 30 checks
passed and wrote the 16 figures of the release 1.4 configuration to
``runs/signoff.csv``. Both are recorded in ``runs/r19_spares.rst``. CI passed
at commit c6b25e3 in 9.4 minutes.

The targets of the specification and of release 1.4 and the measured results are given below. The figures come from record run R20 (``make signoff SIGNOFF_OPTIONS=--record`` at commit 15dd977) unless the last column says otherwise, and release run R21 at commit 29b2e8f gave the same.

.. list-table::
   :header-rows: 1
   :widths: 20 25 35 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Clock, mode ``func``
     - 909 ps at SS, 0.63 V, 100 C; release 1.4 keeps at least 15 ps of setup and release 1.3's 11.665 ps of hold
     - met: +19.1 ps setup (SS), +11.8 ps hold (FF)
     - R20 sign-off, slack and goals
   * - Clock, mode ``shift``
     - 10 ns
     - met: +282.7 ps setup, +11.8 ps hold
     - R20 sign-off, slack
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
     - applied in both modes
     - R20 sign-off, sdc
   * - Clock insertion
     - at most 350 ps, unchanged within 0.5 ps
     - 307.8 ps at SS routed, before and after the spares
     - R20 clock report, ``make clock-final``
   * - Clock skew
     - at most 80 ps, unchanged within 0.5 ps
     - 50.9 ps at SS routed, before and after the spares
     - R20 clock report
   * - Port budgets (pilot 364, weight 455, configuration and strobe 409 ps)
     - met
     - met, port registers within 28.7 ps of the mean arrival (at most 45.5)
     - R20 sign-off, slack and clocks
   * - Outline
     - die at most 61,126 um2, 3:1, west and east short
     - die 423.954 um x 144.180 um (61,126 um2), core 3.000:1
     - R20 sign-off, goals
   * - Frozen layout
     - release 1.3's ports, pins, pin order, outline, placement, clock tree and logic, and M4 to M9, V0 and V3 to V9
     - kept (22 of 22 items), with the spare registers excepted from the clock tree and logic; 0 cells removed, moved or resized
     - R20 sign-off, frozen and goals
   * - Spare cells
     - about 1% of the 67,090 placed cells, at most 2%
     - 703 cells (1.05%), 37 clusters of 19 cells in 17 kinds, RVT and LVT, none SLVT
     - R20 sign-off ``cells_added``, ``make spares``
   * - Spare reach
     - every register and clock gate within 30 um of a complete cluster, or listed
     - 12,136 of 12,136 within reach, largest 28.84 um, mean 14.71 um, none listed
     - R20, ``make spare-reach``
   * - Start nets
     - no start net rerouted; tie wires on new nets only
     - 0 of 75,462 start nets changed, 74 new tie nets on M2 and M3 (the sign-off's ``nets_rerouted`` counts them: 74)
     - R20, ``make start-nets``, sign-off goals
   * - Flow against sign-off slack
     - measured at every endpoint within 40 ps of the worst
     - setup at SS (1,136 endpoints): -34.9 to +0.13 ps; hold at FF (20,357): -14.3 to +1.0 ps
     - R20, ``make guard-band``
   * - Power on the workload
     - not above release 1.3's 159.507 mW plus the spares' leakage at TT, 159.51 mW
     - 159.508 mW: internal 104.808, switching 11.113, leakage 2.787; macros 132.402 (estimate, with the SRAM estimates)
     - R20 sign-off, power and goals
   * - Standard-cell leakage at SS, 0.63 V, 100 C
     - reported, with the spares' share
     - 786.6 uW, of it the spares 2.74 uW (0.35%); release 1.3's 40% target stays missed (listed in ``tb/pending``)
     - R20, ``make leakage``
   * - SLVT share
     - at most 35% of cells; not above release 1.3's 4.4%
     - 4.4% (2,954 cells, as in release 1.3)
     - R20, ``scripts/cell_share.py``
   * - Static IR drop
     - at most 3% per rail
     - 1.61% (11.3 mV) at 159.5 mW, estimate
     - R20 sign-off, ir
   * - Hand-off SDC and SPEF
     - no port gains more than 1 ps over the sign-off's timing
     - largest gain +0.00 ps setup, hold -0.04 to +0.00 ps, on the sign-off's extraction
     - R20, ``make views`` (``scripts/sdc_compare.py``)
   * - Utilization
     - from 50%
     - 53.89% at the end (cells, taps and macros over the core)
     - R20, ``make utilization``
   * - Signal layers
     - M1 to M7, M8 and M9 for power
     - signals on M2 to M7, supply pins on M9
     - R20 sign-off, routing
   * - Standard cells
     - planned 52,000 (ceiling 104,000)
     - 53,102 after synthesis, 67,793 placed with the spares
     - R20 sign-off, size and placement
   * - Re-estimate after the last pilot
     - at most 24,000 cycles
     - 20,861 (20,863 in one run), RTL and both netlists
     - R20 bench and gate simulation
   * - Factor read-modify-write
     - at most 10 cycles
     - 8, RTL and both netlists
     - R20 bench and gate simulation
   * - Strobe to first restored word
     - at most 5 cycles
     - 3, RTL and both netlists, also under held and alternating strobes
     - R20 bench and gate simulation
   * - Scan
     - 8 chains at 100 MHz, chains as in release 1.3
     - 8 chains as in release 1.3 (11,745 flops), shift simulation passes on the final netlist; the 111 spare registers are on no chain
     - R20, ``scripts/scan_shift.py``
   * - Equivalence
     - final netlist equal to the RTL
     - proved (scan outputs off, ``scan_en`` at 0)
     - R20, ``make equiv-final``
   * - DRC and LVS
     - clean
     - 0 violations beyond the stock markers, LVS passes
     - R20 sign-off
   * - Coverage
     - 90% of lines and branches
     - 99.2% of lines, 97.8% of branches
     - R20 sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 17 of 20
     - R20 sign-off
   * - Planted faults
     - each caught
     - 3 of 3
     - R20 sign-off, faults

Release 1.4 adds spare cells to the signed-off layout of release 1.3, so that
the next functional fix can be made in metal alone and a chip that has taken
the layout keeps its base masks. No function changes: the RTL, the bench and
its cases are those of releases 1.2 and 1.3.

- The plan (specification, section 14) derives the mix of a cluster from the
  cells that the patches of releases 1.1 and 1.2 added and from the logic of a
  typical fix: three SDFHx1 scan registers (two RVT, one LVT), three
  inverters, a BUFx4f, AND2, NAND2, NOR2, OR2, OR3, XOR2, AO21, AO22 and OA211
  gates, and one tie-high and one tie-low cell. RVT is used where a fix can
  afford it, and LVT for the register, an inverter and an AND2, because the
  processing elements' paths lie within about 20 ps of the floor. The reach of
  30 um comes from the delay of a one-gate fix at SS (66 ps in RVT at 30 um,
  115 ps at 60 um, ``scripts/spare_pitch.py``).
- The stage (``make spares``, ``flow/spares.tcl``) queries the rows, the fill
  and decoupling cells, the registers and the start wires of release 1.3's
  final database, chooses 37 cluster centres by a greedy cover of every
  register and clock gate, and packs each cluster into fill sites where its
  shapes and pin landings keep clear of the start wires. Fill gives way and is
  put back around the spares. Every spare input is tied to the low or high tie
  net of its own cluster, outputs are left open, and the registers' clock,
  scan enable and scan input are tied low, off the clock tree and the scan
  chains. The 74 tie nets are routed on M2 and M3 in a scratch session in
  which the start wires near the clusters are held as blockages, and copied
  into the stage's database, so that no start net is touched. The stage and
  the final report are timed on the DEF extracted as the sign-off extracts it.
- The sign-off configuration is ``signoff/nulling_engine_eco4.toml``. Its
  ``[frozen]`` table starts from release 1.3's final DEF and keeps the ports,
  pins, pin order, outline, placement, clock tree and logic and the layers M4
  to M9, V0 and V3 to V9. It excepts the spare registers (``spare_*``), which
  the sign-off counts as new sinks of the tree and new registers though their
  clocks are tied low. Goals hold 703 cells added, none removed, moved or
  resized, ``power_mw`` at 159.51 mW (release 1.3's 159.507 mW plus the
  spares' 0.25 uW of leakage at TT, rounded up), setup at SS to 15 ps and hold
  to 11.665 ps.
- The hand-off views gain the spare-cell table ``nulling_engine_spares.csv``
  (instance, cluster, kind, master, flavour, origin, orientation and tie
  nets), written by ``scripts/spare_table.py`` from the final DEF, and the
  integration notes gain section 7 on the spares and on what a metal-only fix
  may change. Against release 1.3, the LEF, pin table and macro table are
  identical by checksum, and so are five of the six SDC files. The GDS,
  netlist, SPEF, Liberty views and ``shift`` SDC at SS changed, with the
  reasons in the integration notes, section 6.8.

.. figure:: spare_clusters.png
   :alt: Spare-cell clusters of release 1.4, record run R20

   Spare-cell clusters of release 1.4, record run R20

The picture is drawn by ``make picture-spares`` (``flow/picture_spares.tcl``)
from the final layout of record run R20. The placed cells are grey, and over
them spare registers are magenta, inverters and buffers cyan, gates yellow and
tie cells red, with each cluster numbered.

Closed in this release:

- Spare cells are in the layout, every register and clock gate within reach of
  a complete cluster, and the hand-off lists them.
- The final stage's own report of release 1.4 is timed on the sign-off's
  extraction (``flow/stage_report.tcl``). On release 1.3's layout the layout
  tool's extraction had given +0.1 ps of setup where the sign-off gave
  +19.3 ps.
- The difference between the flow's and the sign-off's slack has been measured
  at every endpoint within 40 ps of the worst (``make guard-band``,
  ``runs/r19_spares.rst``, section 5).

Open items:

- The sign-off's ``nets_rerouted`` counts the 74 new tie nets, so the first
  bound of 0 could not stand. The goal holds the figure at exactly
  74, and ``make start-nets`` shows that no start net changed.
- The spare cells cannot be tested by scan: 4,514 stuck-at faults (0.86% of
  the block's) are undetectable by construction. No test patterns are made in
  this project.
- The flow's hold slack lies up to 1.0 ps above the sign-off's at the pins of
  one regfile macro, 27.6 ps or more from the worst hold endpoint; these
  endpoints were not traced. At setup the flow lies up to 34.9 ps below the
  sign-off, because the layout tool's timer gives full adders and AO332 cells,
  whose Liberty holds conditional arcs, up to 8.5 ps more delay than OpenROAD
  does on the same files (``runs/r19_spares.rst``, section 5).
- Carried over from release 1.3: the 40% leakage target (``tb/pending``, best
  32.39%), the typical-only SRAM views, the Liberty views that a chip must
  read again, the one scan chain that is one flop longer, the 2.3 um
  clock-leaf taper, five surviving mutants without formal proof and
  INTERNAL_PES = 2 tested only in a unit bench.

6. Release 1.3
==============

**Signed off and released, with the leakage target open.** Release run R17
(``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty
build folder at commit 8de1c1f, 78 minutes) gave SIGNOFF PASS with the release
bars applied, 31 checks passed, ``frozen`` passing (26 of 26, with no change
on any metal or via layer), ``record`` passing (18 of 18), the goals passing
(11 of 11) and the three planted faults caught, and every own check passed in
the same run. It rebuilt releases 1.0, 1.1 and 1.2 with their known final
DEFs, and its final DEF, pictures and every figure but the RTL simulation time
equal those of record run R16. The commits after 8de1c1f add only records,
documents and the reason text of the open leakage row. Record run R16 (``make
signoff SIGNOFF_OPTIONS=--record`` at commit 9b22813, in the development
build) gave SIGNOFF PASS with 30 checks passed and wrote the 16 figures of the
release 1.3 configuration to ``runs/signoff.csv``. Both are recorded in
``runs/r15_vt_swap.rst``. CI passed at commit cf34f45 in 17 minutes.

Release 1.3 recovers leakage on the signed-off layout of release 1.2 by
raising the threshold flavour of standard cells whose slack allows it. The R,
L and SL flavours of an ASAP7 cell share footprint and pins, so the swap moves
no cell and changes no wire, and only the implant layers of the GDS differ.
The RTL, the bench and its cases are those of release 1.2.

- Power first. Plan sections 10.2 to 10.6 give release 1.2's power by unit and
  class from the sign-off's per-instance power (``make power-table``,
  ``scripts/power_table.py``), and the standard cells' leakage by flavour and
  kind at SS, 0.63 V, 100 C beside TT (``make leakage``,
  ``scripts/leakage_corners.py``). At SS the clock tree holds 31% of the
  standard-cell leakage, which the swap leaves as it is. The sign-off's
  ``power_mw`` holds both the platform Liberty's own SRAM power and the
  specification's SRAM estimates (2.5 and 1.2 mW each), so the SRAMs count
  twice and the power and IR figures are estimates.
- The swap (``make swap``, ``flow/swap.tcl``) runs on release 1.2's final
  database. It offers every cell outside the clock tree, registers included,
  RVT and then LVT, in order of leakage saved at SS per ps of delay added,
  times each batch incrementally on parasitics extracted as the sign-off
  extracts them, and keeps a swap only while every path through the cell, its
  input drivers and its clock leaf stays at the setup floor of 19.1 ps and its
  hold slack does not fall. The floor is the 15 ps bar plus the flow's largest
  difference from the sign-off at release 1.2's 20 worst endpoints (plan,
  section 10.7). 10,125 cells were swapped: 2,373 SLVT and 5,219 LVT to RVT,
  2,533 SLVT to LVT (283 of them registers). The clock tree's cells are
  unchanged, and so are the twelve SLVT hold buffers, which were offered first
  but broke the slew limit at RVT (337.1 against 320 ps) and were refused at
  LVT too.
- The sign-off configuration is ``signoff/nulling_engine_eco3.toml``. Its
  ``[frozen]`` table starts from release 1.2's final DEF and keeps the ports,
  pins, pin order, outline, placement, clock tree and logic and every metal
  and via layer (M1 to M9, V0 to V9). Goals hold cells added, removed and
  moved and nets rerouted at 0, record the cells resized, and hold
  ``power_mw`` to release 1.2's 159.861 mW, setup at SS in ``func`` to 15 ps
  and hold to release 1.2's 11.665 ps.
- From release 1.3 on, the hand-off SPEF is the final DEF extracted by
  OpenROAD with the via resistances and rules file that the sign-off uses, and
  the Liberty views and SDC files are written from it. The layout tool's own
  extraction reads the same via resistances but differs in its wire and
  coupling capacitances (``tools/README.rst``). The SDC comparison of the
  integration notes (section 2.3) now takes its reference side from that
  extraction: release 1.2's hand-off SPEF fails it by up to 22.5 ps of hold
  (``runs/spef_comparison.rst``), and release 1.3 passes it in every mode and
  corner (largest gain +0.00 ps).
- The planted fault ``tests/faults/lost_flush_word.patch`` drops the H0 flush
  write that waits behind a held strobe. The sign-off's ``faults`` check runs
  it and the bench entry ``held_strobe`` catches it with "BENCH FAIL edge
  42909: re-estimate under held strobes: no history write for beam 2 subband
  20", the lost-word check that had never been seen to fail. The flush-wait
  check (63 writes, longest wait 1 cycle) and the restore timing (3 cycles)
  still pass under the fault, while the restore's data checks fail on the lost
  word as well.

.. figure:: swap_flavours.png
   :alt: Swapped cells of release 1.3 by new flavour

   Swapped cells of release 1.3 by new flavour

The picture is drawn by ``make picture-swap`` (``flow/picture_swap.tcl``) from
the final layout of record run R16, with the wires hidden. Cells swapped to
RVT are cyan, cells swapped to LVT yellow, and the SLVT cells left outside the
clock tree magenta. Unswapped cells are grey.

The figures before and after are listed below, release 1.2 from run R14 and
release 1.3 from record run R16 (``runs/r15_vt_swap.rst``).

===================================================== ================================= =================================
Figure                                                Release 1.2 (R14)                 Release 1.3 (R16)
===================================================== ================================= =================================
Standard-cell leakage at SS, 0.63 V, 100 C            1,159.4 uW                        783.8 uW (-32.39%)
Standard-cell leakage at TT, 0.7 V, 25 C              167.8 uW                          107.1 uW (-36.21%)
Of it SLVT, LVT, RVT at SS                            842.2, 213.7, 103.5 uW            491.3, 175.4, 117.1 uW
Clock tree at SS (kept)                               358.8 uW                          358.8 uW
Standard cells R, L, SL                               44,473, 14,757, 7,860             52,065, 12,071, 2,954
Setup, ``func``, SS, TT, FF                           +19.7, +258.6, +305.4 ps          +19.3, +216.8, +281.5 ps
Hold, ``func``, SS, TT, FF                            +30.4, +18.3, +11.7 ps            +31.3, +18.1, +11.8 ps
Setup and hold, ``shift``, SS                         +294.1, +30.4 ps                  +282.7, +31.3 ps
Clock insertion and skew at SS, sign-off's extraction 307.8, 50.9 ps                    307.8, 50.9 ps
``power_mw``                                          159.861 mW                        159.507 mW
Internal, switching, leakage                          105.066, 11.165, 2.830 mW         104.808, 11.112, 2.786 mW
Sequential, combinational, clock, macro               10.309, 11.002, 6.148, 132.402 mW 10.292, 10.666, 6.147, 132.402 mW
Static IR drop                                        1.61% (11.27 mV)                  1.61% (11.27 mV)
===================================================== ================================= =================================

Closed in this release:

- Power by unit and class, and leakage at the hot corner, are given in the
  plan with the runs that gave them.
- The hand-off SPEF is the sign-off's extraction, and the comparison of the
  hand-off SDC and SPEF with the sign-off's parasitics passes at every port.
- The lost-word check of ``held_strobe`` has been seen to fail.
- The README's synthesized cell count agrees with its table (53,102).

Open items:

- The leakage target is missed. Standard-cell leakage at SS fell by 32.39%,
  not the 40% asked for, after three swap orders (``runs/r15_vt_swap.rst``),
  and by 33.31% even with the guard band cut to the flow's optimism alone. All
  but 185 of the 13,073 SLVT and LVT cells left outside the clock tree lie on
  paths with under 40 ps of setup slack at SS, within 21 ps of the floor, and
  the clock tree's 358.8 uW stay. The row ``release_1.3:leakage_ss`` in
  ``tb/pending`` holds it. It is not in ``signoff/pending``, because the
  sign-off keeps one list of open items and refuses a second one beside
  ``tb/pending``.
- The SRAM views are typical only: the macros' leakage at 100 C is not known,
  and the power and IR figures are estimates.
- The hand-off Liberty views of release 1.3 change more than the swap alone
  would make them, because they are now written on the sign-off's parasitics.
  A chip must read its timing again with them (integration notes, section
  6.7).
- Carried over from release 1.2: the one scan chain that is one flop longer,
  the 2.3 um taper on one clock leaf, five surviving mutants without formal
  proof, INTERNAL_PES = 2 tested only in a unit bench, and the processing
  element's path class, which the swap now fills to the floor.

7. Release 1.2
==============

**Signed off and released.** Release run R13 (``make signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty build folder at
commit 00b5d87) gave SIGNOFF PASS with the release bars applied, 31 checks
passed, ``frozen`` passing (7 of 7) and ``record`` passing (18 of 18), and
every own check passed in the same run. Its figures, final DEF and layout
picture are those of run R12. The commits after 00b5d87 add only records and
documents. Record run R12 (``make signoff SIGNOFF_OPTIONS=--record`` at commit
2f6f621) gave SIGNOFF PASS with 30 checks passed, ``frozen`` passing (7 of 7)
and every own check passing in the same run, and recorded the figures of the
release 1.2 configuration in ``runs/signoff.csv``. Five figures moved from
release 1.1's rows, all within 0.1% (``runs/r12_strobe_eco.rst``). Both runs
are recorded in ``runs/r12_strobe_eco.rst`` and listed in ``runs/runs.rst``.

Release 1.2 is a functional ECO on the signed-off layout of release 1.1. A
strobe is now taken only at an edge that samples ``beam_strobe`` high after
one that sampled it low, so a strobe held high for several edges is one beam
switch (interface datasheet, sections 3.1, 5.1 and 8). Before, every edge that
sampled the strobe high started a restore: a strobe held for 40 edges kept a
flush write off bank H0 for 39 cycles, where the datasheet allows two, and
sent no restore word. The fix is one register for the strobe's last sampled
level, cleared by ``reset_port``, and one gate. A strobe that is high at the
first sampling edge after reset (R+4) is taken there, whether it was raised
then or held across the reset.

``rtl/`` holds the RTL of release 1.2, with the gap count change of release
1.1 folded in, and release 1.3 keeps it. On the current commit, ``make
RELEASE=1.2 finish`` builds release 1.2 in ``build/release-1.2``, after
release 1.1 in ``build/release-1.1`` and release 1.0 in ``build/release-1.0``
with the frozen flow, and gives the same final DEF as runs R12 to R14
(ce3d5d99), and ``make RELEASE=1.2 signoff`` runs its sign-off
(``signoff/nulling_engine_eco2.toml``). Its views are written as they were
released, on the layout tool's extraction. The RTL of releases 1.1 and 1.0 is
made from ``rtl/`` by the reverse patches ``eco/release-1.1.patch`` and
``eco/release-1.0.patch``, and every file is checked against the checksums
kept beside them. Rebuilt this way, releases 1.0 and 1.1 give the same
synthesized netlists and final DEF as before, by checksum. The ECO then finds
the changed points between release 1.1's and release 1.2's synthesized
netlists (one changed register input, that of ``u_weight_history.strobe_q``,
and one new register), takes the new cone from the new netlist, reuses the
layout's old input net of the strobe register with its hold buffers, and
patches the routed database (``flow/patch.tcl``): the new register and an AND2
beside the strobe register, no cell removed, moved or resized, and six nets
routed again with no DRC violation. The new register is clocked from the leaf
that clocks the strobe register (240.0 ps at SS, 186.5 ps at FF) and linked
into the scan chain behind it. The sign-off configuration is
``signoff/nulling_engine_eco2.toml``, with a ``[frozen]`` table on release
1.1's final DEF and the new register as its one exception. The record is
``runs/r12_strobe_eco.rst``.

The hand-off SDC now counts the port budgets from the late arrival of the
constraints' reference register for setup and the early arrival for hold, as
the flow and the sign-off do, and ``make views`` compares every port in each
mode and corner with the flow, failing at a gain of more than 1 ps. The SDC of
release 1.1 fails that comparison at every corner, by up to 20.1 ps
(``runs/sdc_comparison.rst``, integration notes, section 2.3).

Closed in this release:

- The held strobe. The bench runs ``held_strobe`` and ``strobe_reset``,
  written from the datasheet, were committed while they failed on release
  1.1's RTL (merge 107f58a), with rows in ``tb/pending`` for the
  configurations of releases 1.0 and 1.1, and pass on release 1.2 at RTL and
  on both netlists. They hold the strobe for 40 and 440 edges and toggle it on
  alternate edges across flush writes to H0, read every weight word back at
  the east port, and raise or hold the strobe across a reset release.
- The datasheet gives the edge at which a BURST_GAP write closes a burst that
  is already idle long enough (W+2, section 8).
- The hand-off SDC is no more optimistic than the flow at any port, and the
  integration notes drop the advice of 20 ps of margin.
- The reference model no longer depends on the NumPy release. Its
  least-squares reference is solved exactly, CI installs NumPy 2.4.6 in a
  virtual environment, runs the model on every committed case and regenerates
  ``tests/cases/``, failing on any difference (``model/README.rst``).

Open items:

- The hand-off SPEF is the layout tool's extraction, whose wire and coupling
  capacitances differ from the sign-off's (it does read the via resistances).
  Read back on it, the hand-off SDC gives up to 12.2 ps more hold slack and
  5.5 ps more setup slack at a port than the sign-off's own timing of run R11
  (integration notes, section 2.3). Release 1.3 closes this.
- The new register sits on a scan chain, which lengthens that chain by one
  flop. Any test patterns made for release 1.1 must be made again.
- The clock leaf that takes the new register was routed again, and 2.3 um of
  it could not keep its non-default rule near a pin and was written as a
  taper. The sign-off's checks pass with it.
- The lost-word check of ``held_strobe`` was not seen to fail, and
  ``strobe_reset`` was not reached: on release 1.1's RTL the entry stops first
  at the missing restore words. Release 1.3 plants a fault that it catches.
- Power is 159.9 mW, of which about 132 mW is the macros': the sign-off adds
  the specification's SRAM estimates to the platform Liberty's own macro
  power. The drop passes all the same.
- Five surviving mutants were analysed as changing nothing at the ports under
  legal inputs (``runs/bench_gaps.rst``); no formal proof was run for them.
- INTERNAL_PES = 2 is tested only in the array's unit bench.
- The worst setup class is the processing-element pipeline (+19.7 ps, 19 to 24
  cells deep); useful skew and SLVT cells on it were not tried
  (``runs/r7_closure.rst``).
- The gap count's own paths keep +29.8 ps of setup slack at SS in the flow
  (release 1.1).

8. Release 1.1
==============

Release run R10 (``make signoff SIGNOFF_OPTIONS=--release`` at commit 9e80a11)
gave SIGNOFF PASS with the release bars applied and ``frozen`` passing, and
run R11 repeated it at commit dae6be9 from an empty build folder
(``runs/r9_gap_count_eco.rst``, ``runs/r10_release.rst``). Release 1.1 is a
functional ECO on the layout of release 1.0: the capture buffer's gap count
stops at its top instead of wrapping (62 cells added, 43 removed). On the
current commit, ``make RELEASE=1.1 finish`` rebuilds its final database in
``build/release-1.1``, with the same DEF as run R10, and ``make RELEASE=1.1
signoff`` runs its sign-off (``signoff/nulling_engine_eco.toml``). Its bench
fails the run ``held_strobe``, which is listed in ``tb/pending``. Its hand-off
SDC is written as it was released, from the mean clock arrival
(``SDC_REFERENCE = mean``).

9. Release 1.0
==============

Release run R8 (``make signoff SIGNOFF_OPTIONS=--release`` at commit f782d1b)
gave SIGNOFF PASS with the release bars applied, on the layout of closure run
R7 (``runs/r7_closure.rst``, ``runs/r8_release.rst``). Release 1.0 is built
from its own commit in a fresh clone::

    git checkout f782d1b
    make signoff SIGNOFF_OPTIONS=--release

On the current commit, ``make RELEASE=1.0 finish`` rebuilds the same final
database in ``build/release-1.0`` with the frozen flow, from the RTL that the
reverse patches make of ``rtl/``, and ``make`` does so on its own as the start
of the ECO chain. Its synthesized netlist and final DEF are identical to those
of runs R9 and R10. ``make RELEASE=1.0 signoff`` runs its sign-off
(``signoff/nulling_engine.toml``), whose bench fails ``gap_wrap`` and
``held_strobe``, both listed in ``tb/pending``.

10. RTL freeze
==============

RTL freeze is declared at commit 1fe8ac2 (no RTL change since commit dfb881f).
The outline is fixed from 50% starting utilization as a 3:1 rectangle with the
short edges west and east: die 423.954 um by 144.180 um (61,126 um2), core
419.634 um by 139.860 um. From here an RTL change needs a reason from a
report, a review or a failing test. The changes since are the gap count fix of
release 1.1, for the failing run ``gap_wrap``, and the strobe edge of release
1.2, for the failing runs ``held_strobe`` and ``strobe_reset``. Both were made
as ECOs on the signed-off layouts. Releases 1.3 and 1.4 change no RTL.
