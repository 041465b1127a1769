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

![Layout of release 1.1, release run R10](doc/layout.png)

The picture is drawn by `make picture` (`flow/picture.tcl`) from the final
layout of release run R10, with the M8 and M9 power straps, the lower straps,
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

## Release 1.1

**Signed off and released.** Release run R10 (`make signoff
SIGNOFF_OPTIONS=--release` at commit 9e80a11) gave SIGNOFF PASS with the
release bars applied and `frozen` passing. Its clone began with an empty build
folder at commit cfd26b9, built release 1.0, the ECO, the own checks and the
views of both releases, and was then brought to 9e80a11, which adds only the
record of run R9, so that no layout stage ran again. Every own check passed in
the same run. Record run R9 (`make signoff SIGNOFF_OPTIONS=--record`, built
from an empty build folder at commit daf3390 and signed off at cfd26b9, which
only makes the sign-off target write the patched design description) recorded
the figures of the release 1.1 configuration in `runs/signoff.csv`. The
records are `runs/r9_gap_count_eco.rst` and `runs/r10_release.rst`, and every
run is listed in `runs/runs.rst`. Commits after 9e80a11 change documents and
records and add the report target `make gap-count-slack`, and no input of a
build stage or of the sign-off. Run R11 repeated the release at commit dae6be9
in a fresh clone with an empty build folder, in one `make signoff
SIGNOFF_OPTIONS=--release`: SIGNOFF PASS, 31 checks passed, with the same final
DEF as run R10.

Release 1.1 is a functional ECO on the signed-off layout of release 1.0. The
capture buffer's gap count now stops at its top instead of wrapping, so that a
BURST_GAP write closes a burst that has been idle for any time at once
(interface datasheet, sections 4.1 and 8). `make` rebuilds release 1.0's final
database with the frozen flow from the frozen RTL, applies the RTL patch in
`eco/` to a copy, synthesizes it, finds the changed cones and patches them into
the routed database (`flow/patch.tcl`): 62 cells added beside the gap count
registers, the 43 cells of the old logic removed, no cell moved or resized,
and the touched nets routed again. The pins, pin order, outline, placement and
clock tree of release 1.0 are kept, and the LEF, pin table, macro table and
hand-off SDCs are identical to release 1.0's (integration notes, section
6.5). The sign-off configuration of release 1.1 is
`signoff/nulling_engine_eco.toml`, with a `[frozen]` table and the goals of no
moved and no resized cell.

The targets of the specification and the measured results of release 1.1 are
given below. The figures come from run R10 unless the last column says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, mode `func` | 909 ps at SS, 0.63 V, 100 C | met: +19.7 ps setup (SS), +11.7 ps hold (FF) | R10 sign-off, slack |
| Clock, mode `shift` | 10 ns | met: +294.1 ps setup, +11.7 ps hold | R10 sign-off, slack |
| Clock uncertainty | 30 ps setup, 8 ps hold | applied in both modes | R10 sign-off, sdc |
| Clock insertion | at most 350 ps | 298.7 ps at SS routed (323.8 ps on the placed tree) | R10 clock report, `make clock-final` and `make checks` |
| Clock skew | at most 80 ps | 53.0 ps at SS routed (41.3 ps placed) | R10 clock report |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met, port registers within 28.7 ps of the mean arrival (at most 45.5) | R10 sign-off, slack and clocks |
| Outline | die at most 61,126 um2, 3:1, west and east short | die 423.954 um x 144.180 um (61,126 um2), core 3.000:1 | R10 sign-off, goals |
| Frozen layout | release 1.0's ports, pins, pin order, outline, placement and clock tree | kept: 62 cells added, 43 removed, 0 resized, 0 moved, 145 nets rerouted | R10 sign-off, frozen and goals |
| Utilization | from 50% | 53.73% at the end (cells, taps and macros over the core) | R10, `make utilization` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | R10 sign-off, routing |
| SLVT share | at most 35% of cells | 11.7% of the final netlist (5.7% after synthesis) | R10, `scripts/cell_share.py` |
| Static IR drop | at most 3% per rail | 1.61% on VDD and 1.60% on VSS at 159.9 mW | R10 sign-off, ir |
| Standard cells | planned 52,000 (ceiling 104,000) | 53,092 after synthesis, 67,088 placed | R10 sign-off, size and placement |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (20,863 in one run), RTL and both netlists | R10 bench and gate simulation |
| Factor read-modify-write | at most 10 cycles | 8, RTL and both netlists | R10 bench and gate simulation |
| Strobe to first restored word | at most 5 cycles | 3, RTL and both netlists | R10 bench and gate simulation |
| Scan | 8 chains at 100 MHz | 8 chains of 1,468 flops, shift simulation passes on the final netlist | R10, `scripts/scan_shift.py` |
| Equivalence | final netlist equal to the RTL | proved (scan outputs off, `scan_en` at 0) | R10, `make equiv-final` |
| DRC and LVS | clean | 0 violations beyond the stock markers, LVS passes | R10 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.8% of branches | R10 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | R10 sign-off |

The latencies of the interface datasheet (section 9) were measured by the
sign-off's bench on the RTL and by its gate-level simulation of the
synthesized and the final netlist. They are counts of clock edges on
cycle-exact SRAM models. The figures that rest on the platform's typical-only
SRAM views (SRAM read paths, power and IR drop) are estimates.

Closed in this release:

- The gap count wrap of release 1.0. The bench run `gap_wrap`, written from
  the datasheet, was committed while it failed on release 1.0 and passes on
  release 1.1 at RTL and on both netlists. Its row in `tb/pending` stays for
  the configuration of release 1.0 (`signoff/nulling_engine.toml`), whose RTL
  still fails it.
- Every other counter that is compared with a programmable limit or acted on
  by a register write was read for the same fault, and none wraps
  (`runs/counter_review.rst`).
- The ECO keeps release 1.0's integration: the LEF, pin order, macro placement
  and SDCs are identical by checksum, and the sign-off's `frozen` check passes
  on ports, pins, pin order, outline, placement and clock tree.

Open items:

- The gap count's own paths have +29.8 ps of setup slack at SS in the flow's
  timing, against +334.2 ps in release 1.0 (`make gap-count-slack` on the
  layouts of run R10). The new logic is the area-mapped ripple increment of
  synthesis, and its cells were not resized, since the block's worst path
  (+19.7 ps, a processing-element path) is unchanged.
- The datasheet gives no edge for the close that a BURST_GAP write causes.
  The bench expects it at the edge after the write takes effect
  (`runs/counter_review.rst`, finding 2).
- A probe outside the committed bench found that a `beam_strobe` held high for
  40 edges delays a flush write to bank H0 by 39 cycles, where the datasheet
  (section 8) allows two. By reading the RTL, a hold of several hundred edges
  could overwrite a waiting word in the flush unit. This was not simulated and
  is not mended in this release (`runs/counter_review.rst`, finding 3).
- With release 1.0's RTL the run `gap_wrap` fails, so the coverage and mutant
  checks of the release 1.0 configuration stop with an error. CI runs them on
  release 1.1's RTL and only the bench on release 1.0's.
- Power is 159.9 mW, of which about 132 mW is the macros': the sign-off adds
  the specification's 2.5 mW and 1.2 mW SRAM estimates to the platform
  Liberty's own macro power, so the drop is computed with about three times
  the specification's SRAM power. The drop passes all the same.
- Five surviving mutants were analysed as changing nothing at the ports under
  legal inputs (`runs/bench_gaps.rst`); no formal proof was run for them.
- INTERNAL_PES = 2 is tested only in the array's unit bench.
- The hand-off SDC gives up to 17.6 ps more port slack than the flow's timing
  at `pilot_subband[1]` and `cfg_in_data[28]`, more than the 5% derate of the
  tree (integration notes, section 2.2).
- The worst setup class is the processing-element pipeline (+19.7 ps, 19 to
  24 cells deep); useful skew and SLVT cells on it were not tried
  (`runs/r7_closure.rst`).
- The reference model (`python3 model/nulling_model.py`) stops with a singular
  matrix on the case `forget_min` under NumPy 2.4.6 and passes under NumPy
  2.2.4. Neither CI nor make runs it.

## Release 1.0

Release run R8 (`make signoff SIGNOFF_OPTIONS=--release` at commit f782d1b)
gave SIGNOFF PASS with the release bars applied, on the layout of closure run
R7 (`runs/r7_closure.rst`, `runs/r8_release.rst`). Release 1.0 is built from
its own commit in a fresh clone:

    git checkout f782d1b
    make signoff SIGNOFF_OPTIONS=--release

On the current commit, `make LAYOUT=flow BUILD=build/release-1.0 finish`
rebuilds the same final database with the frozen flow, which `make` does on
its own as the start of the ECO. In run R9 its DEF, netlists and SPEF were
identical to those built at commit f782d1b.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.1's RTL, the bench of release 1.0 with its listed miss
(`gap_wrap`), the frozen flow through placement with the equivalence check of
the placed netlist, the floorplan and scan target check, the timing coverage
check and the early sign-off run on the placed layout, and the project's
four-state and scan shift simulations. It took about 12 minutes in a clean
clone with an empty home folder.

`make signoff` rebuilds release 1.0 with the frozen flow in
`build/release-1.0`, applies the ECO of release 1.1, runs the project's own
checks on the final layout (four-state, scan shift, SLVT share, target check,
clock report of the placed and the routed tree, trunk layers, bus slack, worst
paths, utilization and the proof of the final netlist against the patched
RTL), writes the hand-off views of both releases and compares them, draws the
picture and runs the whole sign-off of release 1.1. Run R9 took about 50
minutes to the views of both releases and 40 minutes of sign-off on 15 cores. `SIGNOFF_OPTIONS` passes `--record` or
`--release` to the sign-off, one at a time. The stages of the ECO are `make
patch-rtl`, `synth`, `release-1.0`, `patch` and `finish`, then `views`,
`view-changes`, `picture` and `picture-eco`. With `LAYOUT=flow` the Makefile
runs the frozen flow instead (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `finish`), on the frozen RTL. A stage runs again only when the content
of its inputs changes. Results go to `build/`.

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
| `signoff/` | Sign-off configurations of both releases, locked limits |
| `eco/` | RTL patch of the release 1.1 ECO |
| `doc/` | Specification, interface datasheet, review table, bus plan, integration notes |
| `runs/` | Run table and run records |

## RTL freeze

RTL freeze is declared at commit 1fe8ac2 (no RTL change since commit dfb881f). The outline is fixed from 50%
starting utilization as a 3:1 rectangle with the short edges west and east:
die 423.954 um by 144.180 um (61,126 um2), core 419.634 um by 139.860 um. From
here an RTL change needs a reason from a report, a review or a failing test.
The only change since is the gap count fix of release 1.1, made as the patch
`eco/gap_count_saturates.patch` on a copy of the frozen RTL for the failing
run `gap_wrap`.
