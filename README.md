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
edge. It is a flat ASAP7 block at 1.1 GHz, with 53,092 standard cells after
synthesis and 21 SRAM macros.

![Layout of release 1.2, record run R12](doc/layout.png)

The picture is drawn by `make picture` (`flow/picture.tcl`) from the final
layout of record run R12, with the M8 and M9 power straps, the lower straps,
the signal wires and the fill hidden. The SRAM groups of the capture buffer
(C0 to C7), the factor store (R0 to R6, D0 and D1) and the weight history (H0
to H3) are named, and the clock trunk (yellow) and the upper clock tree
(magenta) are drawn over the placed cells. The specification is
`doc/plan.rst`, the ports, registers, collisions and measured latencies are in
`doc/interface.rst`, the bus plan is in `doc/bus_plan.rst`, and the
integration notes and hand-off views are in `doc/integration.rst`.

The block is flat: one netlist and one layout, with no hardened partitions.
Timing across partitions and a share-out of the IR drop between levels
therefore do not apply. The sign-off times and analyses the whole block in one
piece.

The targets of the specification and the measured results of release 1.2 are
given below. The figures come from record run R12 (`make signoff
SIGNOFF_OPTIONS=--record` at commit 2f6f621) unless the last column says
otherwise, and release run R13 at commit 00b5d87 gave the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, mode `func` | 909 ps at SS, 0.63 V, 100 C | met: +19.7 ps setup (SS), +11.7 ps hold (FF) | R12 sign-off, slack |
| Clock, mode `shift` | 10 ns | met: +294.1 ps setup, +11.7 ps hold | R12 sign-off, slack |
| Clock uncertainty | 30 ps setup, 8 ps hold | applied in both modes | R12 sign-off, sdc |
| Clock insertion | at most 350 ps | 298.7 ps at SS routed (323.8 ps on the placed tree) | R12 clock report, `make clock-final` and `make checks` |
| Clock skew | at most 80 ps | 53.0 ps at SS routed (41.3 ps placed) | R12 clock report |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met, port registers within 28.7 ps of the mean arrival (at most 45.5) | R12 sign-off, slack and clocks |
| Outline | die at most 61,126 um2, 3:1, west and east short | die 423.954 um x 144.180 um (61,126 um2), core 3.000:1 | R12 sign-off, goals |
| Frozen layout | release 1.1's ports, pins, pin order, outline, placement and clock tree | kept: 2 cells added (one a new sink of the tree), 0 removed, 0 resized, 0 moved, 6 nets rerouted | R12 sign-off, frozen and goals |
| Hand-off SDC | no more optimistic than the block's own timing | equal to the flow's timing within 1 ps at every port, mode and corner (largest gain 0.00 ps) | R12, `make views` (`scripts/sdc_compare.py`) |
| Utilization | from 50% | 53.73% at the end (cells, taps and macros over the core) | R12, `make utilization` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | R12 sign-off, routing |
| SLVT share | at most 35% of cells | 11.7% of the final netlist (6.5% after synthesis) | R12, `scripts/cell_share.py` |
| Static IR drop | at most 3% per rail | 1.61% on VDD and 1.60% on VSS at 159.9 mW | R12 sign-off, ir |
| Standard cells | planned 52,000 (ceiling 104,000) | 53,102 after synthesis, 67,090 placed | R12 sign-off, size and placement |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (20,863 in one run), RTL and both netlists | R12 bench and gate simulation |
| Factor read-modify-write | at most 10 cycles | 8, RTL and both netlists | R12 bench and gate simulation |
| Strobe to first restored word | at most 5 cycles | 3, RTL and both netlists, also under held and alternating strobes | R12 bench and gate simulation |
| Flush write behind a restore | at most 2 cycles | at most 1 cycle in `held_strobe` (64 writes) | R12 bench |
| Scan | 8 chains at 100 MHz | 8 chains, one of them one flop longer (11,745 flops), shift simulation passes on the final netlist | R12, `scripts/scan_shift.py` |
| Equivalence | final netlist equal to the RTL | proved (scan outputs off, `scan_en` at 0) | R12, `make equiv-final` |
| DRC and LVS | clean | 0 violations beyond the stock markers, LVS passes | R12 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.8% of branches | R12 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | R12 sign-off |

The latencies of the interface datasheet (section 9) were measured by the
sign-off's bench on the RTL and by its gate-level simulation of the
synthesized and the final netlist. They are counts of clock edges on
cycle-exact SRAM models. The figures that rest on the platform's typical-only
SRAM views (SRAM read paths, power and IR drop) are estimates.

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
folded in. `make` (release 1.2 by default) builds release 1.1 in
`build/release-1.1` first, which builds release 1.0 in `build/release-1.0`
with the frozen flow. The RTL of releases 1.1 and 1.0 is made from `rtl/` by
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

- The hand-off SPEF is the flow's extraction, which sets no via resistance.
  Read back on it, the hand-off SDC gives up to 12.2 ps more hold slack and
  5.5 ps more setup slack at a port than the sign-off's own timing of run R11
  (integration notes, section 2.3). The SDC itself matches the sign-off's
  reference within 0.005 ps when timed on the sign-off's parasitics.
- The new register sits on a scan chain, which lengthens that chain by one
  flop. Any test patterns made for release 1.1 must be made again.
- The clock leaf that takes the new register was routed again, and 2.3 um of
  it could not keep its non-default rule near a pin and was written as a
  taper. The sign-off's checks pass with it.
- The lost-word check of `held_strobe` was not seen to fail, and
  `strobe_reset` was not reached: on release 1.1's RTL the entry stops first
  at the missing restore words.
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
checks on release 1.2's RTL, the benches of releases 1.1 and 1.0 with their
listed misses, the frozen flow through placement with the equivalence check of
the placed netlist, the floorplan and scan target check, the timing coverage
check and the early sign-off run on the placed layout, and the project's
four-state and scan shift simulations. It took about 10 minutes in a clean
clone with an empty home folder (commits f079fc9 and 00b5d87). `.ci/run` installs the
model's pinned NumPy (`model/requirements.txt`) in a virtual environment under
`build/`.

`make signoff` builds releases 1.0 and 1.1 in their own folders, applies the
ECO of release 1.2, runs the project's own checks on the final layout
(four-state, scan shift, SLVT share, target check, clock report of the placed
and the routed tree, trunk layers, bus slack, worst paths, utilization and the
proof of the final netlist against the RTL), writes the hand-off views of
releases 1.1 and 1.2, compares them and compares the hand-off SDC with the
flow at every port, draws the picture and runs the whole sign-off of release
1.2. `SIGNOFF_OPTIONS` passes `--record` or `--release` to the sign-off, one at
a time. `RELEASE=1.1` or `RELEASE=1.0` selects an older release, with its own
build folder and sign-off configuration. The stages of an ECO release are
`make rtl`, `synth`, `base`, `patch` and `finish`, then `views`,
`view-changes`, `eco-slack`, `picture` and `picture-eco`. Release 1.0 runs the
frozen flow instead (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`). A stage runs again only when the content of its inputs changes.
Results go to `build/`.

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
| `signoff/` | Sign-off configurations of releases 1.0, 1.1 and 1.2, locked limits |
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
layouts.
