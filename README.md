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

![Layout of release 1.4, record run R20](doc/layout.png)

The picture is the final layout of record run R20, drawn by `make picture`
(`flow/picture.tcl`), with the SRAM groups named, the placed cells in grey and
the clock trunk and upper clock tree in yellow and magenta.

## Targets and results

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
cycle-exact SRAM models.

## Status

Release 1.4 is signed off and released. Release run R21 (`make signoff
SIGNOFF_OPTIONS=--release` in a fresh clone at commit 29b2e8f) gave SIGNOFF
PASS with the release bars applied, and its final DEF and figures equal those
of record run R20. Release 1.4 adds 37 clusters of spare cells to the
signed-off layout of release 1.3, so that the next functional fix can be made
in metal alone, and changes no function. The items that it closed and left
open are listed below.

| Item | State | Reason or figure |
|---|---|---|
| Spare cells | closed | every register and clock gate within 30 um of a complete cluster, listed in the hand-off (`nulling_engine_spares.csv`) |
| Final stage report | closed | timed on the sign-off's extraction |
| Flow against sign-off slack | closed | measured at every endpoint within 40 ps of the worst (`make guard-band`) |
| Start nets | open, goal held at exactly 74 rerouted nets instead of 0 | the sign-off's `nets_rerouted` counts the 74 new tie nets, and `make start-nets` shows that no start net changed |
| Scan test of the spares | open | their 4,514 stuck-at faults (0.86% of the block's) are undetectable by construction, and no test patterns are made in this project |
| Hold at one regfile macro | open, not traced | the flow's hold slack lies up to 1.0 ps above the sign-off's at its pins, 27.6 ps or more from the worst hold endpoint |
| Setup in the flow | open, pessimistic by up to 34.9 ps | the layout tool's timer gives full adders and AO332 cells, whose Liberty holds conditional arcs, up to 8.5 ps more delay than OpenROAD on the same files (`runs/r19_spares.rst`, section 5) |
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
RTL of releases 1.2 to 1.4, the benches of releases 1.1 and 1.0 with their
listed misses, the frozen flow through placement with the equivalence check of
the placed netlist, the early sign-off on the placed layout and the project's
own simulations and checks. It took 9.4 minutes at commit c6b25e3, against
17.5 minutes at dd929f4, where the scan shift simulation still built releases
1.0 to 1.3.

`make signoff` builds releases 1.0 to 1.3 in their own folders, adds the
spare cells of release 1.4 to release 1.3's final database, runs the
project's own checks on the final layout, writes and compares the hand-off
views, draws the pictures and runs the whole sign-off of release 1.4.
`SIGNOFF_OPTIONS` passes `--record` or `--release` to the sign-off, one at a
time. A stage runs again only when the content of its inputs changes, and
results go to `build/`.

`RELEASE=1.3`, `1.2`, `1.1` or `1.0` selects an older release, with its own
build folder (`build/release-1.3` and so on) and sign-off configuration:
`make RELEASE=1.3 finish` rebuilds release 1.3 with its known final DEF, and
`make RELEASE=1.3 signoff` signs it off. The make targets of each kind of
release are listed below.

| Release | Stages | Reports and pictures |
|---|---|---|
| 1.4, spare cells | `synth`, `base`, `spares`, `finish` | `views`, `view-changes`, `leakage`, `spare-reach`, `start-nets`, `picture`, `picture-spares`, and `guard-band` after a sign-off run |
| 1.3, threshold-voltage swap | `synth`, `base`, `swap`, `finish` | `views`, `view-changes`, `leakage`, `picture`, `picture-swap`, and `power-table` after a sign-off run |
| 1.1 and 1.2, functional ECO | `rtl`, `synth`, `base`, `patch`, `finish` | `views`, `view-changes`, `eco-slack`, `picture`, `picture-eco` |
| 1.0, frozen flow | `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | |

The design is judged by the `signoff` command, the project's sign-off tool,
and only SIGNOFF PASS is signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step that each runs
are given in `tools/README.rst`. The project also needs OpenROAD, KLayout,
Verilator, Python 3 with NumPy and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

The specification is `doc/plan.rst`, the interface datasheet with the ports,
registers, collisions and measured latencies is `doc/interface.rst`, and the
integration notes with the hand-off views are `doc/integration.rst`. The bus
plan is `doc/bus_plan.rst` and the design review table
`doc/design_review.rst`. The release notes (`doc/release_notes.rst`) describe
releases 1.0 to 1.4 and the RTL freeze, and the run table (`runs/runs.rst`)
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
| `signoff/` | Sign-off configurations of releases 1.0 to 1.4, locked limits |
| `eco/` | Reverse patches and checksums that make the RTL of releases 1.1 and 1.0 |
| `doc/` | Specification, interface datasheet, review table, bus plan, integration notes, release notes |
| `runs/` | Run table and run records |
