# Tartu-SIC nulling engine

The nulling engine (`nulling_engine`) is the self-interference canceller of a
full-duplex 5G repeater chip. While the repeater forwards, it estimates for
each of 32 subbands how the chip's own transmit signal leaks into the donor
receiver, through the main transmit beam and seven auxiliary beams, and
computes the seven auxiliary weights that null the leak. The estimate is a
QR-decomposition RLS with square-root-free Givens rotations and a programmable
forgetting factor, folded onto one boundary PE and one internal PE. Pilot
snapshots enter on the west edge, weight words for eight beams leave on the
east edge, and configuration packets and the beam strobe enter on the south
edge. It is a flat ASAP7 block at 1.1 GHz, with 53,102 standard cells after
synthesis and 21 SRAM macros.

![Spare-cell clusters of release 1.4, record run R20](doc/spare_clusters.png)

Release 1.4 holds 37 clusters of spare cells in the fill of the routed
layout, so that a later fix can be made in metal alone. The picture is drawn
by `make picture-spares` (`flow/picture_spares.tcl`) from the final layout of
record run R20: spare registers magenta, inverters and buffers cyan, gates
yellow and tie cells red, each cluster numbered, over the placed cells in
grey. `doc/layout.png` is the whole layout of the same run (`make picture`),
with the SRAM groups named and the clock trunk and upper tree drawn. The
specification is `doc/plan.rst`, the ports, registers, collisions and
measured latencies are in `doc/interface.rst`, the bus plan is in
`doc/bus_plan.rst`, and the integration notes and hand-off views are in
`doc/integration.rst`.

The block is flat: one netlist and one layout, with no hardened partitions.
Timing across partitions and a share-out of the IR drop between levels
therefore do not apply. The sign-off times and analyses the whole block in one
piece.

The targets of the specification and of release 1.4 and the measured results
are given below. The figures come from record run R20 (`make signoff
SIGNOFF_OPTIONS=--record` at commit 15dd977) unless the last column says
otherwise, and release run R21 at commit 29b2e8f gave the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, mode `func` | 909 ps at SS, 0.63 V, 100 C; release 1.4 keeps at least 15 ps of setup and release 1.3's 11.665 ps of hold | met: +19.1 ps setup (SS), +11.8 ps hold (FF) | R20 sign-off, slack and goals |
| Clock, mode `shift` | 10 ns | met: +282.7 ps setup, +11.8 ps hold | R20 sign-off, slack |
| Clock uncertainty | 30 ps setup, 8 ps hold | applied in both modes | R20 sign-off, sdc |
| Clock insertion | at most 350 ps, unchanged within 0.5 ps | 307.8 ps at SS routed, before and after the spares | R20 clock report, `make clock-final` |
| Clock skew | at most 80 ps, unchanged within 0.5 ps | 50.9 ps at SS routed, before and after the spares | R20 clock report |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met, port registers within 28.7 ps of the mean arrival (at most 45.5) | R20 sign-off, slack and clocks |
| Outline | die at most 61,126 um2, 3:1, west and east short | die 423.954 um x 144.180 um (61,126 um2), core 3.000:1 | R20 sign-off, goals |
| Frozen layout | release 1.3's ports, pins, pin order, outline, placement, clock tree and logic, and M4 to M9, V0 and V3 to V9 | kept (22 of 22 items), with the spare registers excepted from the clock tree and logic; 0 cells removed, moved or resized | R20 sign-off, frozen and goals |
| Spare cells | about 1% of the 67,090 placed cells, at most 2% | 703 cells (1.05%), 37 clusters of 19 cells in 17 kinds, RVT and LVT, none SLVT | R20 sign-off `cells_added`, `make spares` |
| Spare reach | every register and clock gate within 30 um of a complete cluster, or listed | 12,136 of 12,136 within reach, largest 28.84 um, mean 14.71 um, none listed | R20, `make spare-reach` |
| Start nets | no start net rerouted; tie wires on new nets only | 0 of 75,462 start nets changed, 74 new tie nets on M2 and M3 (the sign-off's `nets_rerouted` counts them: 74) | R20, `make start-nets`, sign-off goals |
| Flow against sign-off slack | measured at every endpoint within 40 ps of the worst | setup at SS (1,136 endpoints): -34.9 to +0.13 ps; hold at FF (20,357): -14.3 to +1.0 ps | R20, `make guard-band` |
| Power on the workload | not above release 1.3's 159.507 mW plus the spares' leakage at TT, 159.51 mW | 159.508 mW: internal 104.808, switching 11.113, leakage 2.787; macros 132.402 (estimate, with the SRAM estimates) | R20 sign-off, power and goals |
| Standard-cell leakage at SS, 0.63 V, 100 C | reported, with the spares' share | 786.6 uW, of it the spares 2.74 uW (0.35%); release 1.3's 40% target stays missed (listed in `tb/pending`) | R20, `make leakage` |
| SLVT share | at most 35% of cells; not above release 1.3's 4.4% | 4.4% (2,954 cells, as in release 1.3) | R20, `scripts/cell_share.py` |
| Static IR drop | at most 3% per rail | 1.61% (11.3 mV) at 159.5 mW, estimate | R20 sign-off, ir |
| Hand-off SDC and SPEF | no port gains more than 1 ps over the sign-off's timing | largest gain +0.00 ps setup, hold -0.04 to +0.00 ps, on the sign-off's extraction | R20, `make views` (`scripts/sdc_compare.py`) |
| Utilization | from 50% | 53.89% at the end (cells, taps and macros over the core) | R20, `make utilization` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | R20 sign-off, routing |
| Standard cells | planned 52,000 (ceiling 104,000) | 53,102 after synthesis, 67,793 placed with the spares | R20 sign-off, size and placement |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (20,863 in one run), RTL and both netlists | R20 bench and gate simulation |
| Factor read-modify-write | at most 10 cycles | 8, RTL and both netlists | R20 bench and gate simulation |
| Strobe to first restored word | at most 5 cycles | 3, RTL and both netlists, also under held and alternating strobes | R20 bench and gate simulation |
| Scan | 8 chains at 100 MHz, chains as in release 1.3 | 8 chains as in release 1.3 (11,745 flops), shift simulation passes on the final netlist; the 111 spare registers are on no chain | R20, `scripts/scan_shift.py` |
| Equivalence | final netlist equal to the RTL | proved (scan outputs off, `scan_en` at 0) | R20, `make equiv-final` |
| DRC and LVS | clean | 0 violations beyond the stock markers, LVS passes | R20 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.8% of branches | R20 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | R20 sign-off |
| Planted faults | each caught | 3 of 3 | R20 sign-off, faults |

The latencies of the interface datasheet (section 9) were measured by the
sign-off's bench on the RTL and by its gate-level simulation of the
synthesized and the final netlist. They are counts of clock edges on
cycle-exact SRAM models. The figures that rest on the platform's typical-only
SRAM views (SRAM read paths, power and IR drop) are estimates, and the SRAMs'
leakage at 100 C is not known.

## Release 1.4

**Signed off and released.** Release run R21 (`make signoff
SIGNOFF_OPTIONS=--release` in a fresh clone with an empty build folder at
commit 29b2e8f, 83 minutes) gave SIGNOFF PASS with the release bars applied,
31 checks passed, `frozen` passing (22 of 22), `record` passing (18 of 18),
the goals passing (14 of 14) and the three planted faults caught, and every
own check passed in the same run. It rebuilt releases 1.0 to 1.3 with their
known final DEFs (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd), and its final DEF
(8ac6a92a) and every figure but the RTL simulation time equal those of
record run R20. The commits after 29b2e8f add records and documents and
change only the CI target. Record run R20 (`make signoff
SIGNOFF_OPTIONS=--record` at commit 15dd977, in the development build) gave
SIGNOFF PASS with 30 checks passed and wrote the 16 figures of the release
1.4 configuration to `runs/signoff.csv`. Both are recorded in
`runs/r19_spares.rst`. CI passed at commit c6b25e3 in 9.4 minutes.

Release 1.4 adds spare cells to the signed-off layout of release 1.3, so that
the next functional fix can be made in metal alone and a chip that has taken
the layout keeps its base masks. No function changes: the RTL, the bench and
its cases are those of releases 1.2 and 1.3.

- The plan (specification, section 14) derives the mix of a cluster from
  the cells that the patches of releases 1.1 and 1.2 added and from the
  logic of a typical fix: three SDFHx1 scan registers (two RVT, one LVT),
  three inverters, a BUFx4f, AND2, NAND2, NOR2, OR2, OR3, XOR2, AO21, AO22
  and OA211 gates, and one tie-high and one tie-low cell. RVT is used where
  a fix can afford it, and LVT for the register, an inverter and an AND2,
  because the processing elements' paths lie within about 20 ps of the
  floor. The reach of 30 um comes from the delay of a one-gate fix at SS
  (66 ps in RVT at 30 um, 115 ps at 60 um, `scripts/spare_pitch.py`).
- The stage (`make spares`, `flow/spares.tcl`) queries the rows, the fill
  and decoupling cells, the registers and the start wires of release 1.3's
  final database, chooses 37 cluster centres by a greedy cover of every
  register and clock gate, and packs each cluster into fill sites where its
  shapes and pin landings keep clear of the start wires. Fill gives way and
  is put back around the spares. Every spare input is tied to the low or high
  tie net of its own cluster, outputs are left open, and the registers'
  clock, scan enable and scan input are tied low, off the clock tree and the
  scan chains. The 74 tie nets are routed on M2 and M3 in a scratch session
  in which the start wires near the clusters are held as blockages, and
  copied into the stage's database, so that no start net is touched. The
  stage and the final report are timed on the DEF extracted as the sign-off
  extracts it.
- The sign-off configuration is `signoff/nulling_engine_eco4.toml`. Its
  `[frozen]` table starts from release 1.3's final DEF and keeps the ports,
  pins, pin order, outline, placement, clock tree and logic and the layers
  M4 to M9, V0 and V3 to V9. It excepts the spare registers (`spare_*`),
  which the sign-off counts as new sinks of the tree and new registers
  though their clocks are tied low. Goals hold 703 cells added, none
  removed, moved or resized, `power_mw` at 159.51 mW (release 1.3's
  159.507 mW plus the spares' 0.25 uW of leakage at TT, rounded up), setup
  at SS to 15 ps and hold to 11.665 ps.
- The hand-off views gain the spare-cell table `nulling_engine_spares.csv`
  (instance, cluster, kind, master, flavour, origin, orientation and tie
  nets), written by `scripts/spare_table.py` from the final DEF, and the
  integration notes gain section 7 on the spares and on what a metal-only
  fix may change. Against release 1.3, the LEF, pin table and macro table
  are identical by checksum, and so are five of the six SDC files. The GDS,
  netlist, SPEF, Liberty views and `shift` SDC at SS changed, with the
  reasons in the integration notes, section 6.8.

Closed in this release:

- Spare cells are in the layout, every register and clock gate within reach
  of a complete cluster, and the hand-off lists them.
- The final stage's own report of release 1.4 is timed on the sign-off's
  extraction (`flow/stage_report.tcl`). On release 1.3's layout the layout
  tool's extraction had given +0.1 ps of setup where the sign-off gave
  +19.3 ps.
- The difference between the flow's and the sign-off's slack has been
  measured at every endpoint within 40 ps of the worst (`make guard-band`,
  `runs/r19_spares.rst`, section 5).

Open items:

- The sign-off's `nets_rerouted` counts the 74 new tie nets, so the issue's
  bound of 0 could not stand as written. The goal holds the figure at
  exactly 74, and `make start-nets` shows that no start net changed.
- The spare cells cannot be tested by scan: 4,514 stuck-at faults (0.86% of
  the block's) are undetectable by construction. No test patterns are made
  in this project.
- The flow's hold slack lies up to 1.0 ps above the sign-off's at the pins
  of one regfile macro, 27.6 ps or more from the worst hold endpoint; these
  endpoints were not traced. At setup the flow lies up to 34.9 ps below the
  sign-off, because the layout tool's timer gives full adders and AO332
  cells, whose Liberty holds conditional arcs, up to 8.5 ps more delay than
  OpenROAD does on the same files (`runs/r19_spares.rst`, section 5).
- Carried over from release 1.3: the 40% leakage target (`tb/pending`,
  best 32.39%), the typical-only SRAM views, the Liberty views that a chip
  must read again, the one scan chain that is one flop longer, the 2.3 um
  clock-leaf taper, five surviving mutants without formal proof and
  INTERNAL_PES = 2 tested only in a unit bench.

## Release 1.3

**Signed off and released, with the leakage target open.** Release run R17
(`make signoff SIGNOFF_OPTIONS=--release` in a fresh clone with an empty
build folder at commit 8de1c1f, 78 minutes) gave SIGNOFF PASS with the
release bars applied, 31 checks passed, `frozen` passing (26 of 26, with no
change on any metal or via layer), `record` passing (18 of 18), the goals
passing (11 of 11) and the three planted faults caught, and every own check
passed in the same run. It rebuilt releases 1.0, 1.1 and 1.2 with their
known final DEFs, and its final DEF, pictures and every figure but the RTL
simulation time equal those of record run R16. The commits after 8de1c1f
add only records, documents and the reason text of the open leakage row.
Record run R16 (`make signoff SIGNOFF_OPTIONS=--record` at commit 9b22813,
in the development build) gave SIGNOFF PASS with 30 checks passed and wrote
the 16 figures of the release 1.3 configuration to `runs/signoff.csv`. Both
are recorded in `runs/r15_vt_swap.rst`. CI passed at commit cf34f45 in 17
minutes.

Release 1.3 recovers leakage on the signed-off layout of release 1.2 by
raising the threshold flavour of standard cells whose slack allows it. The
R, L and SL flavours of an ASAP7 cell share footprint and pins, so the swap
moves no cell and changes no wire, and only the implant layers of the GDS
differ. The RTL, the bench and its cases are those of release 1.2.

- Power first. Plan sections 10.2 to 10.6 give release 1.2's power by unit
  and class from the sign-off's per-instance power (`make power-table`,
  `scripts/power_table.py`), and the standard cells' leakage by flavour and
  kind at SS, 0.63 V, 100 C beside TT (`make leakage`,
  `scripts/leakage_corners.py`). At SS the clock tree holds 31% of the
  standard-cell leakage, which the swap leaves as it is. The sign-off's
  `power_mw` holds both the platform Liberty's own SRAM power and the
  specification's SRAM estimates (2.5 and 1.2 mW each), so the SRAMs count
  twice and the power and IR figures are estimates.
- The swap (`make swap`, `flow/swap.tcl`) runs on release 1.2's final
  database. It offers every cell outside the clock tree, registers included,
  RVT and then LVT, in order of leakage saved at SS per ps of delay added,
  times each batch incrementally on parasitics extracted as the sign-off
  extracts them, and keeps a swap only while every path through the cell,
  its input drivers and its clock leaf stays at the setup floor of 19.1 ps
  and its hold slack does not fall. The floor is the 15 ps bar plus the
  flow's largest difference from the sign-off at release 1.2's 20 worst
  endpoints (plan, section 10.7). 10,125 cells were swapped: 2,373 SLVT and
  5,219 LVT to RVT, 2,533 SLVT to LVT (283 of them registers). The clock
  tree's cells are unchanged, and so are the twelve SLVT hold buffers, which
  were offered first but broke the slew limit at RVT (337.1 against 320 ps)
  and were refused at LVT too.
- The sign-off configuration is `signoff/nulling_engine_eco3.toml`. Its
  `[frozen]` table starts from release 1.2's final DEF and keeps the ports,
  pins, pin order, outline, placement, clock tree and logic and every metal
  and via layer (M1 to M9, V0 to V9). Goals hold cells added, removed and
  moved and nets rerouted at 0, record the cells resized, and hold
  `power_mw` to release 1.2's 159.861 mW, setup at SS in `func` to 15 ps and
  hold to release 1.2's 11.665 ps.
- From release 1.3 on, the hand-off SPEF is the final DEF extracted by
  OpenROAD with the via resistances and rules file that the sign-off uses,
  and the Liberty views and SDC files are written from it. The layout
  tool's own extraction reads the same via resistances but differs in its
  wire and coupling capacitances (`tools/README.rst`). The SDC comparison of
  the integration notes (section 2.3) now takes its reference side from
  that extraction: release 1.2's hand-off SPEF fails it by up to 22.5 ps of
  hold (`runs/spef_comparison.rst`), and release 1.3 passes it in every
  mode and corner (largest gain +0.00 ps).
- The planted fault `tests/faults/lost_flush_word.patch` drops the H0 flush
  write that waits behind a held strobe. The sign-off's `faults` check runs
  it and the bench entry `held_strobe` catches it with "BENCH FAIL edge
  42909: re-estimate under held strobes: no history write for beam 2
  subband 20", the lost-word check that had never been seen to fail. The
  flush-wait check (63 writes, longest wait 1 cycle) and the restore timing
  (3 cycles) still pass under the fault, while the restore's data checks
  fail on the lost word as well.

![Swapped cells of release 1.3 by new flavour](doc/swap_flavours.png)

The picture is drawn by `make picture-swap` (`flow/picture_swap.tcl`) from the
final layout of record run R16, with the wires hidden. Cells swapped to RVT
are cyan, cells swapped to LVT yellow, and the SLVT cells left outside the
clock tree magenta. Unswapped cells are grey.

The figures before and after are listed below, release 1.2 from run R14 and
release 1.3 from record run R16 (`runs/r15_vt_swap.rst`).

| Figure | Release 1.2 (R14) | Release 1.3 (R16) |
|---|---|---|
| Standard-cell leakage at SS, 0.63 V, 100 C | 1,159.4 uW | 783.8 uW (-32.39%) |
| Standard-cell leakage at TT, 0.7 V, 25 C | 167.8 uW | 107.1 uW (-36.21%) |
| Of it SLVT, LVT, RVT at SS | 842.2, 213.7, 103.5 uW | 491.3, 175.4, 117.1 uW |
| Clock tree at SS (kept) | 358.8 uW | 358.8 uW |
| Standard cells R, L, SL | 44,473, 14,757, 7,860 | 52,065, 12,071, 2,954 |
| Setup, `func`, SS, TT, FF | +19.7, +258.6, +305.4 ps | +19.3, +216.8, +281.5 ps |
| Hold, `func`, SS, TT, FF | +30.4, +18.3, +11.7 ps | +31.3, +18.1, +11.8 ps |
| Setup and hold, `shift`, SS | +294.1, +30.4 ps | +282.7, +31.3 ps |
| Clock insertion and skew at SS, sign-off's extraction | 307.8, 50.9 ps | 307.8, 50.9 ps |
| `power_mw` | 159.861 mW | 159.507 mW |
| Internal, switching, leakage | 105.066, 11.165, 2.830 mW | 104.808, 11.112, 2.786 mW |
| Sequential, combinational, clock, macro | 10.309, 11.002, 6.148, 132.402 mW | 10.292, 10.666, 6.147, 132.402 mW |
| Static IR drop | 1.61% (11.27 mV) | 1.61% (11.27 mV) |

Closed in this release:

- Power by unit and class, and leakage at the hot corner, are given in the
  plan with the runs that gave them.
- The hand-off SPEF is the sign-off's extraction, and the comparison of the
  hand-off SDC and SPEF with the sign-off's parasitics passes at every port.
- The lost-word check of `held_strobe` has been seen to fail.
- The README's synthesized cell count agrees with its table (53,102).

Open items:

- The leakage target is missed. Standard-cell leakage at SS fell by 32.39%,
  not the 40% asked for, after three swap orders (`runs/r15_vt_swap.rst`),
  and by 33.31% even with the guard band cut to the flow's optimism alone.
  All but 185 of the 13,073 SLVT and LVT cells left outside the clock tree
  lie on paths with under 40 ps of setup slack at SS, within 21 ps of the
  floor, and the clock tree's 358.8 uW stay. The row
  `release_1.3:leakage_ss` in `tb/pending` holds it. It is not in
  `signoff/pending`, because the sign-off keeps one list of open items and
  refuses a second one beside `tb/pending`.
- The SRAM views are typical only: the macros' leakage at 100 C is not
  known, and the power and IR figures are estimates.
- The hand-off Liberty views of release 1.3 change more than the swap alone
  would make them, because they are now written on the sign-off's
  parasitics. A chip must read its timing again with them (integration
  notes, section 6.7).
- Carried over from release 1.2: the one scan chain that is one flop longer,
  the 2.3 um taper on one clock leaf, five surviving mutants without formal
  proof, INTERNAL_PES = 2 tested only in a unit bench, and the processing
  element's path class, which the swap now fills to the floor.

## Release 1.2

**Signed off and released.** Release run R13 (`make signoff
SIGNOFF_OPTIONS=--release` in a fresh clone with an empty build folder at
commit 00b5d87) gave SIGNOFF PASS with the release bars applied, 31 checks
passed, `frozen` passing (7 of 7) and `record` passing (18 of 18), and every
own check passed in the same run. Its figures, final DEF and layout picture
are those of run R12. The commits after 00b5d87 add only records and
documents. Record run R12 (`make signoff SIGNOFF_OPTIONS=--record` at
commit 2f6f621) gave SIGNOFF PASS with 30 checks passed, `frozen` passing (7
of 7) and every own check passing in the same run, and recorded the figures of
the release 1.2 configuration in `runs/signoff.csv`. Five figures moved from
release 1.1's rows, all within 0.1% (`runs/r12_strobe_eco.rst`). Both runs are
recorded in `runs/r12_strobe_eco.rst` and listed in `runs/runs.rst`.

Release 1.2 is a functional ECO on the signed-off layout of release 1.1. A
strobe is now taken only at an edge that samples `beam_strobe` high after one
that sampled it low, so a strobe held high for several edges is one beam
switch (interface datasheet, sections 3.1, 5.1 and 8). Before, every edge that
sampled the strobe high started a restore: a strobe held for 40 edges kept a
flush write off bank H0 for 39 cycles, where the datasheet allows two, and
sent no restore word. The fix is one register for the strobe's last sampled
level, cleared by `reset_port`, and one gate. A strobe that is high at the
first sampling edge after reset (R+4) is taken there, whether it was raised
then or held across the reset.

`rtl/` holds the RTL of release 1.2, with the gap count change of release 1.1
folded in, and release 1.3 keeps it. On the current commit, `make RELEASE=1.2
finish` builds release 1.2 in `build/release-1.2`, after release 1.1 in
`build/release-1.1` and release 1.0 in `build/release-1.0` with the frozen
flow, and gives the same final DEF as runs R12 to R14 (ce3d5d99), and `make
RELEASE=1.2 signoff` runs its sign-off (`signoff/nulling_engine_eco2.toml`).
Its views are written as they were released, on the layout tool's
extraction. The RTL of releases 1.1 and 1.0 is made from `rtl/` by
the reverse patches `eco/release-1.1.patch` and `eco/release-1.0.patch`, and
every file is checked against the checksums kept beside them. Rebuilt this
way, releases 1.0 and 1.1 give the same synthesized netlists and final DEF as
before, by checksum. The ECO then finds the changed points between release
1.1's and release 1.2's synthesized netlists (one changed register input, that
of `u_weight_history.strobe_q`, and one new register), takes the new cone
from the new netlist, reuses the layout's old input net of the strobe register
with its hold buffers, and patches the routed database (`flow/patch.tcl`): the
new register and an AND2 beside the strobe register, no cell removed, moved or
resized, and six nets routed again with no DRC violation. The new register is
clocked from the leaf that clocks the strobe register (240.0 ps at SS, 186.5
ps at FF) and linked into the scan chain behind it. The sign-off configuration
is `signoff/nulling_engine_eco2.toml`, with a `[frozen]` table on release
1.1's final DEF and the new register as its one exception. The record is
`runs/r12_strobe_eco.rst`.

The hand-off SDC now counts the port budgets from the late arrival of the
constraints' reference register for setup and the early arrival for hold, as
the flow and the sign-off do, and `make views` compares every port in each
mode and corner with the flow, failing at a gain of more than 1 ps. The SDC
of release 1.1 fails that comparison at every corner, by up to 20.1 ps
(`runs/sdc_comparison.rst`, integration notes, section 2.3).

Closed in this release:

- The held strobe. The bench runs `held_strobe` and `strobe_reset`, written
  from the datasheet, were committed while they failed on release 1.1's RTL
  (merge 107f58a), with rows in `tb/pending` for the configurations of
  releases 1.0 and 1.1, and pass on release 1.2 at RTL and on both netlists.
  They hold the strobe for 40 and 440 edges and toggle it on alternate edges
  across flush writes to H0, read every weight word back at the east port,
  and raise or hold the strobe across a reset release.
- The datasheet gives the edge at which a BURST_GAP write closes a burst that
  is already idle long enough (W+2, section 8).
- The hand-off SDC is no more optimistic than the flow at any port, and the
  integration notes drop the advice of 20 ps of margin.
- The reference model no longer depends on the NumPy release. Its
  least-squares reference is solved exactly, CI installs NumPy 2.4.6 in a
  virtual environment, runs the model on every committed case and regenerates
  `tests/cases/`, failing on any difference (`model/README.rst`).

Open items:

- The hand-off SPEF is the layout tool's extraction, whose wire and coupling
  capacitances differ from the sign-off's (it does read the via
  resistances). Read back on it, the hand-off SDC gives up to 12.2 ps more
  hold slack and 5.5 ps more setup slack at a port than the sign-off's own
  timing of run R11 (integration notes, section 2.3). Release 1.3 closes
  this.
- The new register sits on a scan chain, which lengthens that chain by one
  flop. Any test patterns made for release 1.1 must be made again.
- The clock leaf that takes the new register was routed again, and 2.3 um of
  it could not keep its non-default rule near a pin and was written as a
  taper. The sign-off's checks pass with it.
- The lost-word check of `held_strobe` was not seen to fail, and
  `strobe_reset` was not reached: on release 1.1's RTL the entry stops first
  at the missing restore words. Release 1.3 plants a fault that it catches.
- Power is 159.9 mW, of which about 132 mW is the macros': the sign-off adds
  the specification's SRAM estimates to the platform Liberty's own macro
  power. The drop passes all the same.
- Five surviving mutants were analysed as changing nothing at the ports under
  legal inputs (`runs/bench_gaps.rst`); no formal proof was run for them.
- INTERNAL_PES = 2 is tested only in the array's unit bench.
- The worst setup class is the processing-element pipeline (+19.7 ps, 19 to
  24 cells deep); useful skew and SLVT cells on it were not tried
  (`runs/r7_closure.rst`).
- The gap count's own paths keep +29.8 ps of setup slack at SS in the flow
  (release 1.1).

## Release 1.1

Release run R10 (`make signoff SIGNOFF_OPTIONS=--release` at commit 9e80a11)
gave SIGNOFF PASS with the release bars applied and `frozen` passing, and run
R11 repeated it at commit dae6be9 from an empty build folder
(`runs/r9_gap_count_eco.rst`, `runs/r10_release.rst`). Release 1.1 is a
functional ECO on the layout of release 1.0: the capture buffer's gap count
stops at its top instead of wrapping (62 cells added, 43 removed). On the
current commit, `make RELEASE=1.1 finish` rebuilds its final database in
`build/release-1.1`, with the same DEF as run R10, and `make RELEASE=1.1
signoff` runs its sign-off (`signoff/nulling_engine_eco.toml`). Its bench
fails the run `held_strobe`, which is listed in `tb/pending`. Its hand-off
SDC is written as it was released, from the mean clock arrival
(`SDC_REFERENCE = mean`).

## Release 1.0

Release run R8 (`make signoff SIGNOFF_OPTIONS=--release` at commit f782d1b)
gave SIGNOFF PASS with the release bars applied, on the layout of closure run
R7 (`runs/r7_closure.rst`, `runs/r8_release.rst`). Release 1.0 is built from
its own commit in a fresh clone:

    git checkout f782d1b
    make signoff SIGNOFF_OPTIONS=--release

On the current commit, `make RELEASE=1.0 finish` rebuilds the same final
database in `build/release-1.0` with the frozen flow, from the RTL that the
reverse patches make of `rtl/`, and `make` does so on its own as the start of
the ECO chain. Its synthesized netlist and final DEF are identical to those of
runs R9 and R10. `make RELEASE=1.0 signoff` runs its sign-off
(`signoff/nulling_engine.toml`), whose bench fails `gap_wrap` and
`held_strobe`, both listed in `tb/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model on every committed case and regenerates the cases
(`make model`), the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of releases 1.2 to 1.4, the benches of releases 1.1 and 1.0 with their
listed misses, the frozen flow through placement with the equivalence check of
the placed netlist, the floorplan and scan target check, the timing coverage
check and the early sign-off run on the placed layout, and the project's
four-state and scan shift simulations. It took 9.4 minutes in a clean clone
with an empty home folder at commit c6b25e3, beside release run R21, and
17.5 minutes at commit dd929f4, where the scan shift simulation still made
the release chain build through release 1.3. `.ci/run` installs the
model's pinned NumPy (`model/requirements.txt`) in a virtual environment under
`build/`.

`make signoff` builds releases 1.0, 1.1, 1.2 and 1.3 in their own folders,
adds the spare cells of release 1.4 to release 1.3's final database, runs the
project's own checks on the final layout (four-state, scan shift, SLVT share,
target check, clock report of the placed and the routed tree before and after
the spares, trunk layers, bus slack, worst paths, utilization, leakage at each
corner with the spares' share, spare reach, start nets and the proof of the
final netlist against the RTL), writes the hand-off views of releases 1.3 and
1.4, compares them and compares the hand-off SDC and SPEF with the sign-off's
extraction at every port, draws the pictures and runs the whole sign-off of
release 1.4. `SIGNOFF_OPTIONS` passes `--record` or `--release` to the
sign-off, one at a time. `RELEASE=1.3`, `1.2`, `1.1` or `1.0` selects an
older release, with its own build folder (`build/release-1.3` and so on) and
sign-off configuration, so that `make RELEASE=1.3 finish` rebuilds release
1.3 with its known final DEF and `make RELEASE=1.3 signoff` signs it off.
The stages of release 1.4 are `make synth`, `base`, `spares` and `finish`,
then `views`, `view-changes`, `leakage`, `spare-reach`, `start-nets`,
`picture` and `picture-spares`, and `make guard-band` (after a sign-off run)
gives the slack comparison of the run record. Those of the swap release
(1.3) are `make synth`, `base`, `swap` and `finish`, then `views`,
`view-changes`, `leakage`, `picture` and `picture-swap`, and `make
power-table` (after a sign-off run) gives the tables of the plan. Those of a
functional ECO release (1.1, 1.2) are `make rtl`, `synth`, `base`, `patch`
and `finish`, then `views`, `view-changes`, `eco-slack`, `picture` and
`picture-eco`. Release 1.0 runs the frozen flow instead (`synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `finish`). A stage runs again
only when the content of its inputs changes. Results go to `build/`.

The project needs these tools:

- the `signoff` command, which is the project's sign-off and judges the
  design (only SIGNOFF PASS is signed off);
- the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the step that each
  runs;
- OpenROAD, KLayout, Verilator and Python 3 with NumPy (for the model), and
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, four-state bench, macro models |
| `model/` | Fixed-point reference model, floating-point RLS, case generator |
| `tests/` | Generated cases, unit benches, planted faults |
| `constraints/` | One SDC for each mode (`func`, `shift`) |
| `flow/` | Layout stages and their settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of releases 1.0 to 1.4, locked limits |
| `eco/` | Reverse patches and checksums that make the RTL of releases 1.1 and 1.0 |
| `doc/` | Specification, interface datasheet, review table, bus plan, integration notes |
| `runs/` | Run table and run records |

## RTL freeze

RTL freeze is declared at commit 1fe8ac2 (no RTL change since commit dfb881f). The outline is fixed from 50%
starting utilization as a 3:1 rectangle with the short edges west and east:
die 423.954 um by 144.180 um (61,126 um2), core 419.634 um by 139.860 um. From
here an RTL change needs a reason from a report, a review or a failing test.
The changes since are the gap count fix of release 1.1, for the failing run
`gap_wrap`, and the strobe edge of release 1.2, for the failing runs
`held_strobe` and `strobe_reset`. Both were made as ECOs on the signed-off
layouts. Releases 1.3 and 1.4 change no RTL.
