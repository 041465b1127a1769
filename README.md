# Tartu-SIC nulling engine

The nulling engine (`nulling_engine`) is the self-interference canceller of a
full-duplex 5G repeater chip. While the repeater forwards, it estimates for
each of 32 subbands how the chip's own transmit signal leaks into the donor
receiver, through the main transmit beam and seven auxiliary beams, and
computes the seven auxiliary weights that null the leak, by QR-decomposition
RLS with square-root-free Givens rotations on one boundary PE and one
internal PE. Pilot snapshots enter on the west edge, weight words for eight
beams leave on the east edge, and configuration packets and the beam strobe
enter on the south edge. It is a flat ASAP7 block with 21 SRAM macros.

One RTL serves three products. Release 1.5 (1.1 GHz) is the metal-only fix
of release 1.4's layout. Release 2.0 is the 1.25 GHz grade, laid out anew on
release 1.5's outline, pins and macro placement. Release 3.0 is the 1.1 GHz
block on a compact outline of 48,854 um2, 80% of release 1.5's die, with
release 1.5's ports, pin order and macros.

![Layout of release 3.0, record run R30](doc/layout.png)

The picture is the final layout of release 3.0 from record run R30 (`make
RELEASE=3.0 picture`), with the SRAM groups named, the placed cells in grey
and the clock trunk and upper clock tree in yellow and magenta. The layouts
of releases 1.5 and 2.0 are `doc/layout_1.5.png` and `doc/layout_2.0.png`.

## Targets and results

The targets and the measured results of the three products are given
below, from the sign-off's report of each product's run unless a make
target is named. Release 1.5's are from release run R42 (`make signoff
SIGNOFF_OPTIONS=--release` at commit a736da4), release 2.0's from record
run R37 and release 3.0's from record run R36 (`make RELEASE=2.0 signoff`
and `make RELEASE=3.0 signoff` with `SIGNOFF_OPTIONS=--record` at commit
7cab5f6). Each ran in a fresh clone with an empty build folder.

| Target | Limit | 1.5 (R42) | 2.0 (R37) | 3.0 (R36) |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, mode `func` | 909 ps, at least 15 ps kept (1.5, 3.0); 800 ps (2.0) | +19.1 ps | +3.6 ps | +19.2 ps |
| Hold at SS and FF, both modes | 8 ps uncertainty | +11.8 ps | +12.2 ps | +13.2 ps |
| Setup, mode `shift` (`scan_en` budget 4 ns) | 10 ns | +282.7 ps | +284.4 ps | +287.8 ps |
| Clock insertion and skew, routed, SS | at most 350 and 80 ps | 307.8, 50.8 ps | 308.7, 39.9 ps | 289.0, 30.9 ps |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met | met | met |
| Die area | at most 61,126 um2 (1.5, 2.0), 48,900 um2 (3.0) | 61,126 um2 | 61,126 um2 | 48,854 um2 |
| Ports and pin order | release 1.5's | | identical, with pins and outline | identical (`frozen`, `make RELEASE=3.0 view-changes`) |
| Power on the workload (estimate) | reported | 159.51 mW | 181.08 mW | 158.89 mW |
| Static IR drop (estimate) | at most 3% per rail | 1.61% | 1.88% | 1.40% |
| SLVT share | at most 35% of cells | 4.4% | 6.6% | 3.8% |
| Standard-cell leakage at SS | reported | 786.6 uW | 942.3 uW | 719.9 uW |
| Standard cells | planned 52,000; at most 78,000 synthesized | 52,936 synthesized, 67,793 placed | 55,346, 68,183 | 52,936, 66,518 |
| Utilization of the core | | 53.89% | 54.02% | 67.45% |
| Re-estimate, read-modify-write, restore | at most 24,000, 10, 5 cycles | 20,861, 8, 3 | 20,861, 8, 3 | 20,861, 8, 3 |
| Spare reach, every register and clock gate | within 30 um of a complete cluster | 493 listed | all within 28.05 um | all within 29.40 um, none listed |
| Equivalence, scan, DRC, LVS | proved, 8 chains, clean | met | met | met |

The latencies and the re-estimate are the same on the RTL, the synthesized
netlist and the final netlist of each product. Power, IR drop and the SRAM
read paths rest on typical-only SRAM views and are estimates.

## Status

All three products are signed off from a clean checkout with the locked
limits (52,000 planned cells), `scan_en` timed in mode `shift` and the
hand-off SDC of each mode written from the product's own constraints, by
runs in fresh clones with empty build folders. Release 1.5: release run
R42 at commit a736da4 gave SIGNOFF PASS with the release bars, 31 checks
passed and `record` 18 of 18. Releases 3.0 and 2.0: record runs R36 and R37
at commit 7cab5f6 each gave SIGNOFF PASS with 30 checks passed, and release
runs R40 and R41, in the same clones brought to commit b3115af, SIGNOFF
PASS with the release bars, 31 checks passed and `record` 18 of 18. Each
fresh clone rebuilt releases 1.0 to 1.5 to the same final DEFs and every GDS to
the same checksum. The final DEFs are now fa25af3f (1.5), 7f28a374 (2.0)
and 89b35a1d (3.0): one scan enable in releases 1.5 and 3.0, and eight in
release 2.0, moved from the `scan_en` port net onto its buffer tree, release
1.5's by its metal-only fix. Release 2.0's functional SDC files name 800 ps
and replace the earlier ones, which named 909 ps. The commits after 7cab5f6
add records and documents only. Release 1.5's GDS has the SHA-256
2073c6cae288ac1f (first 16 hex digits, `runs/gds_checksums.rst`, section
5). The runs and what changed are in `runs/r34_handoff.rst`.

| Item | State | Reason or figure |
|---|---|---|
| Releases 1.0 to 1.4 | not signed off again | their layouts keep a scan enable on the `scan_en` port net, which misses hold in mode `shift` |
| Setup margin of release 2.0 | open, thin | +3.6 ps at SS and 800 ps |
| Spare reach after release 1.5's fix | open, listed | 493 registers and clock gates beyond 30 um, `flow/spare_far_1.5.tsv` |
| HISTORY_DATA bound L+11 | open, not proved | reasoning and one swept strobe pattern |
| M1 in release 1.5's frozen check | open | the sign-off counts the new V1 enclosures as M1 changes; the GDS's M1 is unchanged |
| Scan test of the spares | open | their stuck-at faults are undetectable by construction; no patterns are made here |
| Hold at one regfile macro | open, not traced | the flow reads up to 1.0 ps more hold slack than the sign-off at its pins |
| Leakage target of release 1.3 | missed, 32.4% against 40% | listed in `tb/pending` |
| SRAM and Liberty views | open | SRAM views are typical only; a chip must read the block's Liberty again |
| Scan chain length | open | one chain one flop longer |
| Clock-leaf taper | open, 2.3 um | releases 1.2 to 1.5 |
| Surviving mutants | open, five | `runs/bench_gaps.rst`, no formal proof |
| INTERNAL_PES = 2 | open | tested only in the array's unit bench |
| Global route of release 3.0 | open, noted | 67 gcell edges over the router's adjusted capacity at placement, all with free tracks, at one SRAM pin edge; the layout routes with no violation |

## Building and testing

`make ci` is the test command, and `.ci/run` runs it from a clean clone
(model cases, the sign-off's function checks on release 1.5's RTL, the
limits comparison of both derived products, the benches of releases 2.0,
1.4, 1.1 and 1.0, the lock and design checks of release 3.0, the layout
flow through placement and the own simulations). CI places the RTL that
ships in releases 1.5, 2.0 and 3.0 with the constraints and floorplan of
each product: the 1.25 GHz grade at 800 ps on release 1.5's core and pins
(`RELEASE=2.0-flow`) and the compact outline at 909 ps (`RELEASE=3.0-flow`).
It also places release 1.0's RTL on release 1.0's floorplan with the frozen
flow, on whose layout releases 1.1 to 1.5 are built as ECOs. Release 1.5's
own layout is built only by `make signoff`. Each placement starts from
synthesis, with the scan swap in the floorplan and the scan stitch in
placement. CI then proves the placed netlist equal to the RTL, checks the
floorplan and scan targets, that every constraint matches an object and
that every endpoint is timed in the functional or the shift mode, runs the
early sign-off on the placed DEF and simulates the scan shift through every
chain. With these steps CI passed at commit 7cab5f6 in 23.4 minutes ("ci:
18 passed, 0 failed in 23:26", run R38), in a clean clone with an empty
home folder, beside the three record runs, which is over its 20-minute aim.
In R34, beside two layout builds, the same steps took 18.2 minutes, the
flows of releases 2.0, 3.0 and 1.0 taking 3.0, 3.2 and 2.7 of them.
Release 1.0's flow is the step to drop if CI stays over its aim.

`make signoff` signs off release 1.5, `make RELEASE=2.0 signoff` release 2.0
and `make RELEASE=3.0 signoff` release 3.0. Each builds what it needs from a
clean checkout into `build/` (releases 1.0 to 1.5 first, then the product's
own synthesis, layout, swap and spare stages in `build/release-2.0*` or
`build/release-3.0*`), runs the project's own checks, the hand-off views and
the pictures, and then the sign-off. `SIGNOFF_OPTIONS` passes `--record` or
`--release`. A stage runs again only when the content of its inputs changes.
`make RELEASE=3.0-flow place path-classes floorplan-trial ir-trial` judges
the compact floorplan before the clock tree.

The design is judged by the `signoff` command, the project's sign-off tool,
and only SIGNOFF PASS is signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are given in
`tools/README.rst`. The project also needs OpenROAD, KLayout, Verilator,
ImageMagick, Python 3 with NumPy and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

The specification is `doc/plan.rst` (section 16 for release 2.0, section 17
for release 3.0). The interface datasheet is `doc/interface.rst`, the
integration notes with the hand-off views `doc/integration.rst`, the bus
plan `doc/bus_plan.rst`, the design review table `doc/design_review.rst` and
the release notes `doc/release_notes.rst`. `runs/runs.rst` lists every
layout and sign-off run with its record.
