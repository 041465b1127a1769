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
synthesis and 21 SRAM macros. The block has one netlist and one layout, with
no hardened partitions, so the sign-off times and analyses it in one piece
and no timing or IR drop budget is split between levels.

![Layout of release 1.5, record run R23](doc/layout.png)

The picture is the final layout of record run R23, drawn by `make picture`
(`flow/picture.tcl`), with the SRAM groups named, the placed cells in grey and
the clock trunk and upper clock tree in yellow and magenta. The cells and
wires of release 1.5's metal-only fix are shown in `doc/metal_eco.png`
(`make picture-metal-eco`).

## Targets and results

The targets of the specification and of release 1.5 and the measured results
are given below. The figures come from record run R23 (`make signoff
SIGNOFF_OPTIONS=--record` at commit ec4a2aa) unless the last column says
otherwise. Release run R24 (`make signoff SIGNOFF_OPTIONS=--release` in a
fresh clone at commit 6f3cbc5) gave the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, mode `func` | 909 ps at SS, 0.63 V, 100 C; release 1.5 keeps at least 15 ps of setup and 11.665 ps of hold | met: +19.1 ps setup (SS), +11.8 ps hold (FF) | R23 sign-off, slack and goals |
| Clock, mode `shift` | 10 ns | met: +282.7 ps setup, +11.8 ps hold | R23 sign-off, slack |
| Clock uncertainty | 30 ps setup, 8 ps hold | applied in both modes | R23 sign-off, sdc |
| Clock insertion | at most 350 ps, unchanged within 0.5 ps | 307.8 ps at SS routed, before and after the fix | R23 clock report, `make clock-final` |
| Clock skew | at most 80 ps, unchanged within 0.5 ps | 50.9 ps before and 50.8 ps after the fix, at SS routed | R23 clock report |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met, port registers within 28.7 ps of the mean arrival (at most 45.5) | R23 sign-off, slack and clocks |
| Outline | die at most 61,126 um2, 3:1, west and east short | die 423.954 um x 144.180 um (61,126 um2), core 3.000:1 | R23 sign-off, goals |
| Frozen layout | release 1.4's ports, pins, pin order, outline, placement, base layers and clock tree, and M7 to M9, V0 and V6 to V9 | kept (15 of 15 items); 0 cells added, removed, moved or resized | R23 sign-off, frozen and goals |
| Changed nets | exactly the plan's 34 | 34: 13 new, 21 start nets (tapped, cut or tie nets); every other net keeps its wiring | R23 sign-off `nets_rerouted`, `make start-nets` |
| Masks | only the plan's metal and via layers change | M2 to M6 and V1 to V5 changed, the 32 other GDS layers identical | R23, `make mask-changes` |
| Collisions of a clear and its event (RV1), HISTORY_DATA response (RV2), clear-only CONTROL write (RV3) | an outcome wherever requests meet; datasheet, sections 6.4, 7.2 and 8 | event kept; response after edge L+11; capture stops; the bench cases pass on the RTL and both netlists and failed on release 1.4 | R23 bench and gate simulation |
| Spare reach | every register and clock gate within 30 um of a complete cluster, or listed | 11,643 within reach, 493 listed at up to 37.23 um, since clusters 027 and 030 hold the fix | R23, `make spare-reach` |
| Flow against sign-off slack | measured at every endpoint within 40 ps of the worst | setup at SS (1,138 endpoints): -34.9 to +0.13 ps; hold at FF (20,356): -14.3 to +1.0 ps | R23, `make guard-band` |
| Power on the workload | at most 159.51 mW | 159.509 mW: internal 104.808, switching 11.114, leakage 2.787; macros 132.402 (estimate, with the SRAM estimates) | R23 sign-off, power and goals |
| Standard-cell leakage at SS, 0.63 V, 100 C | reported | 786.6 uW, as in release 1.4; release 1.3's 40% target stays missed (listed in `tb/pending`) | R23, `make leakage` |
| SLVT share | at most 35% of cells; unchanged | 4.4% (2,954 cells) | R23, `scripts/cell_share.py` |
| Static IR drop | at most 3% per rail | 1.61% (11.3 mV) at 159.5 mW, estimate | R23 sign-off, ir |
| Hand-off SDC and SPEF | no port gains more than 1 ps over the sign-off's timing | largest gain +0.00 ps setup, hold -0.04 to +0.00 ps, on the sign-off's extraction | R23, `make views` (`scripts/sdc_compare.py`) |
| Utilization | from 50% | 53.89% at the end (cells, taps and macros over the core) | R23, `make utilization` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | R23 sign-off, routing |
| Standard cells | planned 52,000 (ceiling 104,000) | 52,936 after synthesis, 67,793 placed with the spares | R23 sign-off, size and placement |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (20,863 in one run), RTL and both netlists | R23 bench and gate simulation |
| Factor read-modify-write | at most 10 cycles | 8, RTL and both netlists | R23 bench and gate simulation |
| Strobe to first restored word | at most 5 cycles | 3, RTL and both netlists, also under held and alternating strobes | R23 bench and gate simulation |
| Scan | 8 chains at 100 MHz, chains as in release 1.4 | 8 chains (11,745 flops), shift simulation passes on the final netlist; the spare registers are on no chain | R23, `scripts/scan_shift.py` |
| Equivalence | final netlist equal to the RTL | proved (scan outputs off, `scan_en` at 0) | R23, `make equiv-final` |
| DRC and LVS | clean | 0 violations beyond the stock markers, LVS passes; the router's rule check finds 0 | R23 sign-off, `tools/hooks/route_check.tcl` |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.8% of branches | R23 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | R23 sign-off |
| Planted faults | each caught | 3 of 3 | R23 sign-off, faults |

## Status

Release 1.5 is signed off and released: release run R24 gave SIGNOFF PASS
with the release bars applied and `frozen` passing, from a fresh clone at
commit 6f3cbc5, and its final DEF and figures equal those of record run R23. Release 1.5 keeps a drop or a discarded burst that meets its
clear (design review RV1), corrects the datasheet for RV2 and RV3, and makes
its RTL change on release 1.4's routed layout in metal alone, with 13 of
release 1.4's spare cells. The items that it closed and left open are listed
below. The release notes (`doc/release_notes.rst`) describe every release.

| Item | State | Reason or figure |
|---|---|---|
| RV1 to RV3 | closed | datasheet rows, bench cases seen failing on release 1.4 and passing on the RTL and both netlists |
| Metal-only fix | closed | base layers, placement and clock tree kept; 34 nets changed as planned; only M2 to M6 and V1 to V5 masks change |
| Spare reach after the fix | open, listed | 493 registers and clock gates lie beyond 30 um of a complete cluster (at most 37.23 um), listed with the reason in `flow/spare_far_1.5.tsv` |
| HISTORY_DATA bound L+11 | open, not proved | rests on the review's reasoning and one strobe pattern swept over eight flush-write leads |
| M1 in the frozen check | open | the sign-off counts the new V1 vias' enclosures as M1 changes, so M1 is not a frozen layer, though the GDS comparison finds M1 unchanged |
| Scan test of the spares | open | their 4,514 stuck-at faults (0.86% of the block's) are undetectable by construction, and no test patterns are made in this project |
| Hold at one regfile macro | open, not traced | the flow's hold slack lies up to 1.0 ps above the sign-off's at its pins, 27.6 ps or more from the worst hold endpoint |
| Setup in the flow | open, pessimistic by up to 34.9 ps | the layout tool's timer gives full adders and AO332 cells, whose Liberty holds conditional arcs, up to 8.5 ps more delay than OpenROAD on the same files |
| Leakage target of release 1.3 | missed, 32.39% less leakage at SS against 40% | all but 185 of the 13,073 SLVT and LVT cells outside the clock tree lie within 21 ps of the setup floor, and the clock tree's 358.8 uW stay (listed in `tb/pending`) |
| SRAM views | open, typical only | the figures that rest on them (SRAM read paths, power and IR drop) are estimates, and the SRAMs' leakage at 100 C is not known |
| Liberty views | open, must be read again by a chip | written on the sign-off's parasitics from release 1.3 on (integration notes, section 6.7) |
| Scan chain length | open, one chain one flop longer | release 1.2's strobe register was linked into it, so test patterns made for release 1.1 must be made again |
| Clock-leaf taper | open, 2.3 um | the leaf routed again in release 1.2 could not keep its non-default rule near a pin, and the sign-off's checks pass with it |
| Surviving mutants | open, five | analysed as changing nothing at the ports under legal inputs (`runs/bench_gaps.rst`), with no formal proof |
| INTERNAL_PES = 2 | open | tested only in the array's unit bench |

## Building and testing

CI runs the test command `make ci` through `.ci/run`, which first installs the
model's pinned NumPy (`model/requirements.txt`) in a virtual environment under
`build/`. It runs the reference model on every committed case (`make model`),
the sign-off command's lock, design, bench, coverage and mutant checks on the
RTL of release 1.5, the benches of releases 1.4, 1.1 and 1.0 with their
listed misses, the frozen flow through placement with the equivalence check of
the placed netlist, the early sign-off on the placed layout and the project's
own simulations and checks, and ends with a count of the steps that ran. It took 9.2 minutes at commit eb5c026, in a
clean clone with an empty home folder.

`make signoff` builds releases 1.0 to 1.4 in their own folders, makes the
metal-only fix of release 1.5 on release 1.4's final database, runs the
project's own checks on the final layout, writes and compares the hand-off
views, draws the pictures and runs the whole sign-off of release 1.5.
`SIGNOFF_OPTIONS` passes `--record` or `--release` to the sign-off, one at a
time. A stage runs again only when the content of its inputs changes, and
results go to `build/`.

`RELEASE=1.4`, `1.3`, `1.2`, `1.1` or `1.0` selects an older release, with
its own build folder (`build/release-1.4` and so on) and sign-off
configuration: `make RELEASE=1.4 finish` rebuilds release 1.4 with its known
final DEF, and `make RELEASE=1.4 signoff` signs it off. The make targets of each kind of
release are listed below.

| Release | Stages | Reports and pictures |
|---|---|---|
| 1.5, metal-only fix | `synth`, `base`, `eco-points`, `metal-eco`, `finish` | `views`, `view-changes`, `start-nets`, `mask-changes`, `spare-reach`, `leakage`, `picture`, `picture-metal-eco`, and `guard-band` after a sign-off run |
| 1.4, spare cells | `synth`, `base`, `spares`, `finish` | `views`, `view-changes`, `leakage`, `spare-reach`, `start-nets`, `picture`, `picture-spares`, and `guard-band` after a sign-off run |
| 1.3, threshold-voltage swap | `synth`, `base`, `swap`, `finish` | `views`, `view-changes`, `leakage`, `picture`, `picture-swap`, and `power-table` after a sign-off run |
| 1.1 and 1.2, functional ECO | `rtl`, `synth`, `base`, `patch`, `finish` | `views`, `view-changes`, `eco-slack`, `picture`, `picture-eco` |
| 1.0, frozen flow | `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | |

The design is judged by the `signoff` command, the project's sign-off tool,
and only SIGNOFF PASS is signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step that each runs
are given in `tools/README.rst`. The project also needs OpenROAD, KLayout,
Verilator, ImageMagick (to scale the layout picture), Python 3 with NumPy and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

The specification is `doc/plan.rst`, the interface datasheet with the ports,
registers, collisions and measured latencies is `doc/interface.rst`, and the
integration notes with the hand-off views are `doc/integration.rst`. The bus
plan is `doc/bus_plan.rst` and the design review table
`doc/design_review.rst`. The release notes (`doc/release_notes.rst`) describe
releases 1.0 to 1.5 and the RTL freeze, and the run table (`runs/runs.rst`)
lists every layout and sign-off run with its record.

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
| `signoff/` | Sign-off configurations of releases 1.0 to 1.5, locked limits |
| `eco/` | Reverse patches and checksums that make the RTL of releases 1.4, 1.1 and 1.0 |
| `doc/` | Specification, interface datasheet, review table, bus plan, integration notes, release notes |
| `runs/` | Run table and run records |
