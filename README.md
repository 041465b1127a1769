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
edge. It is a flat ASAP7 block with 21 SRAM macros and one netlist and one
layout, with no hardened partitions, so the sign-off times and analyses it in
one piece.

The block comes in two speed grades from one RTL: release 1.5 at 1.1 GHz
(909 ps), the metal-only fix of release 1.4's layout, and release 2.0 at
1.25 GHz (800 ps), laid out anew on release 1.5's outline, pins and macro
placement so that it drops into the same chip floorplan.

![Layout of release 2.0, record run R26](doc/layout.png)

The picture is the final layout of release 2.0 from record run R26, drawn by
`make RELEASE=2.0 picture` (`flow/picture.tcl`), with the SRAM groups named,
the placed cells in grey and the clock trunk and upper clock tree in yellow
and magenta. Release 1.5's layout is `doc/layout_1.5.png`.

## Targets and results

The targets and the measured results of both grades are given below.
Release 1.5's figures come from its record run R23 (`make signoff
SIGNOFF_OPTIONS=--record` at commit ec4a2aa), release 2.0's from its record
run R26 (`make RELEASE=2.0 signoff SIGNOFF_OPTIONS=--record` at commit
d360bef), from the sign-off's report unless the target names a make target.

| Target | Limit | Release 1.5 (R23) | Release 2.0 (R26) |
|---|---|---|---|
| Clock, mode `func`, setup at SS, 0.63 V, 100 C | 909 ps (1.5, at least 15 ps kept) or 800 ps (2.0) | +19.1 ps at 909 ps | +3.6 ps at 800 ps |
| Hold at SS and FF, both modes | 8 ps uncertainty | +11.8 ps | +12.2 ps |
| Clock, mode `shift` | 10 ns | +282.7 ps | +284.4 ps |
| Clock insertion, routed, SS | at most 350 ps | 307.8 ps (`make clock-final`) | 308.7 ps |
| Clock skew, routed, SS | at most 80 ps | 50.8 ps | 39.9 ps |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met | met |
| Outline, pins, pin order | fixed at RTL freeze | die 423.954 x 144.180 um | identical to 1.5 (`frozen` 4 of 4; LEF, pins and macro tables identical, `make RELEASE=2.0 view-changes`) |
| Power on the workload | reported | 159.51 mW (estimate) | 181.08 mW (estimate) |
| Static IR drop, with the grade's SRAM estimates | at most 3% per rail | 1.61% (2.5 and 1.2 mW a macro) | 1.88% (2.85 and 1.37 mW a macro) |
| SLVT share | at most 35% of cells | 4.4% | 6.6% |
| Standard-cell leakage at SS | reported | 786.6 uW | 942.3 uW (release 1.2: 1,159.4 uW) |
| Standard cells | ceiling 104,000 | 52,936 synthesized, 67,793 placed | 55,346 synthesized, 68,183 placed |
| Utilization of the core | from 50% | 53.89% | 54.02% |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7, supply pins on M9 | M2 to M7, supply pins on M9 |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (20,863 in one run) | 20,861 (20,863 in one run), 16.69 us |
| Factor read-modify-write | at most 10 cycles | 8 | 8 |
| Strobe to first restored word | at most 5 cycles | 3 | 3 |
| Spare reach | every register and clock gate within 30 um of a complete cluster, or listed | 493 listed (clusters 027 and 030 hold the fix) | all 12,136 within 28.05 um of 45 clusters (`make RELEASE=2.0 spare-reach`) |
| Flow against sign-off setup slack, endpoints within 40 ps of the worst | measured | -34.9 to +0.13 ps | -21.0 to +2.6 ps (`make RELEASE=2.0 guard-band`) |
| Scan | 8 chains at 100 MHz | shift simulation passes | shift simulation passes |
| Equivalence | final netlist equal to the RTL | proved | proved |
| DRC and LVS | clean | 0 beyond the stock markers, LVS passes | 0 beyond the stock markers, LVS passes |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.2%, 97.8%; 28 of 30, 17 of 20 | 99.2%, 97.8%; 28 of 30, 17 of 20 |

Both latencies and the re-estimate are the same on the RTL, the synthesized
netlist and the final netlist of each grade. The bench prints every edge of
its timed collision cases identically in both grades, since the RTL and its
cycle behaviour are the same (`runs/r25_speed_grade.rst`).

## Status

Release 2.0 is signed off and released: record run R26 gave SIGNOFF PASS at 800 ps with
30 checks passing, and release run R27 (`make RELEASE=2.0 signoff
SIGNOFF_OPTIONS=--release` in a fresh clone with an empty build folder at
commit 94074dc, 104 minutes) gave SIGNOFF PASS with the release bars, 31
passed, `frozen` 4 of 4 and `record` 18 of 18, with every figure equal to
R26's but the RTL simulation time. It rebuilt releases 1.0 to 1.5 with their
known final DEFs (ab56d4bb, 9389a07c, ce3d5d99, 81f888dd, 8ac6a92a,
e1b67aba) and release 2.0's DEF e5f23ead, equal to R26's. The commits after
94074dc add records and documents only.

Release 1.5 stays the 1.1 GHz product, signed off and released by release
run R24 at commit 6f3cbc5. Run R28 (`make RELEASE=1.5 signoff
SIGNOFF_OPTIONS=--release` in the development build at commit 94074dc, 58
minutes) gave SIGNOFF PASS with the release bars again, 31 passed, frozen 15
of 15, record 18 of 18 and goals 13 of 13, on the same final DEF e1b67aba.
It ran in the development build, not in a fresh clone.

| Item | State | Reason or figure |
|---|---|---|
| 1.25 GHz grade | closed | SIGNOFF PASS at 800 ps; no RTL change was needed, because the trial at 800 ps met every path class (specification, section 16.3) |
| Setup margin of release 2.0 | open, thin | +3.6 ps at SS, at the boundary PE's `dx_low_im_3`; the swap's floor of 5 ps left that margin, and the flow read up to 2.6 ps more slack than the sign-off at port input registers |
| Spare reach after release 1.5's fix | open, listed | 493 registers and clock gates beyond 30 um (at most 37.23 um), `flow/spare_far_1.5.tsv` |
| HISTORY_DATA bound L+11 | open, not proved | rests on the review's reasoning and one strobe pattern swept over eight flush-write leads |
| M1 in release 1.5's frozen check | open | the sign-off counts the new V1 vias' enclosures as M1 changes, though the GDS comparison finds M1 unchanged |
| Scan test of the spares | open | their stuck-at faults are undetectable by construction, and no test patterns are made in this project |
| Hold at one regfile macro | open, not traced | the flow's hold slack lies up to 1.0 ps above the sign-off's at its pins |
| Leakage target of release 1.3 | missed, 32.39% against 40% | listed in `tb/pending` |
| SRAM views | open, typical only | SRAM read paths, power and IR drop are estimates |
| Liberty views | open, must be read again by a chip | written on the sign-off's parasitics (integration notes, sections 6.7 and 8) |
| Scan chain length | open, one chain one flop longer | since release 1.2 |
| Clock-leaf taper | open, 2.3 um | release 1.2 to 1.5 only |
| Surviving mutants | open, five | analysed in `runs/bench_gaps.rst`, with no formal proof |
| INTERNAL_PES = 2 | open | tested only in the array's unit bench (passed again in run R25) |

## Building and testing

CI runs the test command `make ci` through `.ci/run`, which first installs the
model's pinned NumPy (`model/requirements.txt`) in a virtual environment under
`build/`. It runs the reference model on every committed case (`make model`),
the sign-off command's lock, design, bench, coverage and mutant checks on the
RTL of release 1.5, the comparison of the 1.25 GHz limits with the locked
ones (`make limits-compare`) and the bench of release 2.0 at 800 ps, the
benches of releases 1.4, 1.1 and 1.0 with their listed misses, the frozen
flow through placement with the equivalence check of the placed netlist, the
early sign-off on the placed layout and the project's own simulations and
checks, and ends with a count of the steps that ran ("ci: 13 passed, 0
failed"). It took 12.8 minutes at commit b3089ec, in a clean clone with an
empty home folder, beside a running sign-off.

`make signoff` signs off release 1.5 and `make RELEASE=2.0 signoff` release
2.0. Each builds what it needs from a clean checkout: releases 1.0 to 1.4 in
their own folders and release 1.5's metal-only fix, and for release 2.0 its
synthesis and layout at 800 ps (`RELEASE=2.0-flow`), the threshold-voltage
swap (`RELEASE=2.0-swap`) and the spare cells (`RELEASE=2.0`) in
`build/release-2.0*`. The project's own checks, the hand-off views and the
pictures run before the sign-off. `SIGNOFF_OPTIONS` passes `--record` or
`--release`. A stage runs again only when the content of its inputs changes,
and results go to `build/`.

| Release | Stages | Reports and pictures |
|---|---|---|
| 2.0, 1.25 GHz grade | `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` (2.0-flow), `swap` (2.0-swap), `spares`, `finish` | `path-classes` (2.0-flow), `views`, `view-changes`, `leakage`, `spare-reach`, `start-nets`, `bus-slack`, `picture`, `picture-spares`, `guard-band` |
| 1.5, metal-only fix | `synth`, `base`, `eco-points`, `metal-eco`, `finish` | `views`, `view-changes`, `start-nets`, `mask-changes`, `spare-reach`, `leakage`, `picture`, `picture-metal-eco`, `guard-band` |
| 1.4, spare cells | `synth`, `base`, `spares`, `finish` | `views`, `view-changes`, `leakage`, `spare-reach`, `start-nets`, `picture`, `picture-spares` |
| 1.3, threshold-voltage swap | `synth`, `base`, `swap`, `finish` | `views`, `view-changes`, `leakage`, `picture`, `picture-swap`, `power-table` |
| 1.1 and 1.2, functional ECO | `rtl`, `synth`, `base`, `patch`, `finish` | `views`, `view-changes`, `eco-slack`, `picture`, `picture-eco` |
| 1.0, frozen flow | `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | |

The design is judged by the `signoff` command, the project's sign-off tool,
and only SIGNOFF PASS is signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step that each runs
are given in `tools/README.rst`. The project also needs OpenROAD, KLayout,
Verilator, ImageMagick (to scale the layout picture), Python 3 with NumPy and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

The specification is `doc/plan.rst` (section 16 for the 1.25 GHz grade), the
interface datasheet with the ports, registers, collisions and measured
latencies is `doc/interface.rst`, and the integration notes with the hand-off
views are `doc/integration.rst`. The bus plan is `doc/bus_plan.rst` and the
design review table `doc/design_review.rst`. The release notes
(`doc/release_notes.rst`) describe releases 1.0 to 2.0 and the RTL freeze,
and the run table (`runs/runs.rst`) lists every layout and sign-off run with
its record.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, shared by both grades |
| `tb/` | Top-level testbench, four-state bench, macro models |
| `model/` | Fixed-point reference model, floating-point RLS, case generator |
| `tests/` | Generated cases, unit benches, planted faults |
| `constraints/` | One SDC for each mode (`func`, `shift`), and `func` of the 1.25 GHz grade |
| `flow/` | Layout stages and their settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of releases 1.0 to 2.0, locked limits, the grade's limits |
| `eco/` | Reverse patches and checksums that make the RTL of releases 1.4, 1.1 and 1.0 |
| `doc/` | Specification, interface datasheet, review table, bus plan, integration notes, release notes |
| `runs/` | Run table and run records |
