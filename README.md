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
edge. It is a flat ASAP7 block at 1.1 GHz, with 53,115 standard cells after
synthesis and 21 SRAM macros.

![Layout of the routed block, release run R8](doc/layout.png)

The picture is drawn by `make picture` (`flow/picture.tcl`) from the final
layout of release run R8. The specification is `doc/plan.rst`, the ports,
registers, collisions and measured latencies are in `doc/interface.rst`, the
bus plan is in `doc/bus_plan.rst`, and the integration notes and hand-off views
are in `doc/integration.rst`.

The block is flat: one netlist and one layout, with no hardened partitions.
Timing across partitions and a share-out of the IR drop between levels
therefore do not apply. The sign-off times and analyses the whole block in one
piece.

## Release 1.0

**Signed off and released.** Release run R8 (`make signoff
SIGNOFF_OPTIONS=--release` at commit f782d1b) gave SIGNOFF PASS with the
release bars applied. Its checkout began with an empty build folder at commit
72862cb, built every stage from RTL to GDS and the hand-off views, and was then
brought to f782d1b, which changes only the SDC read-back script, documents and
the record, so that no layout stage ran again. Its layout is the layout of
closure run R7 (`make signoff SIGNOFF_OPTIONS=--record` at commit 72862cb,
SIGNOFF PASS, recorded in `runs/signoff.csv`): the netlists, DEF, SPEF, LEF and
Liberty views of the two runs are identical, and their GDS files differ only
in the dates of the structure headers. The records are `runs/r7_closure.rst`
and `runs/r8_release.rst`, and every run is listed in `runs/runs.rst`.

The targets of the specification and the measured results are given below.
The figures come from run R8 unless the last column says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, mode `func` | 909 ps at SS, 0.63 V, 100 C | met: +19.7 ps setup (SS), +11.7 ps hold (FF) | R8 sign-off, slack |
| Clock, mode `shift` | 10 ns | met: +294.1 ps setup, +11.7 ps hold | R8 sign-off, slack |
| Clock uncertainty | 30 ps setup, 8 ps hold | applied in both modes | R8 sign-off, sdc |
| Clock insertion | at most 350 ps | 298.7 ps at SS routed (323.8 ps on the placed tree) | R7 clock report, `make clock-final` and `make checks` |
| Clock skew | at most 80 ps | 53.0 ps at SS routed (41.3 ps placed) | R7 clock report |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met, port registers within 28.7 ps of the mean arrival (at most 45.5) | R8 sign-off, slack and clocks |
| Outline | die at most 61,126 um2, 3:1, west and east short | die 423.954 um x 144.180 um (61,126 um2), core 3.000:1 | R8 sign-off, goals |
| Utilization | from 50% | 53.73% at the end (cells, taps and macros over the core) | R7, `make utilization` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | R8 sign-off, routing |
| SLVT share | at most 35% of cells | 11.7% of the final netlist (7.1% after synthesis) | R8, `scripts/cell_share.py` |
| Static IR drop | at most 3% per rail | 1.61% on VDD and 1.60% on VSS at 159.9 mW | R8 sign-off, ir |
| Standard cells | planned 52,000 (ceiling 104,000) | 53,115 after synthesis, 67,069 placed | R8 sign-off, size and placement |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (20,863 in one run), RTL and both netlists | R8 bench and gate simulation |
| Factor read-modify-write | at most 10 cycles | 8, RTL and both netlists | R8 bench and gate simulation |
| Strobe to first restored word | at most 5 cycles | 3, RTL and both netlists | R8 bench and gate simulation |
| Scan | 8 chains at 100 MHz | 8 chains of 1,468 flops, shift simulation passes on the final netlist | R8, `scripts/scan_shift.py` |
| Equivalence | final netlist equal to the RTL | proved (scan outputs off, `scan_en` at 0) | R8, `make equiv-final` |
| DRC and LVS | clean | 0 violations beyond the stock markers, LVS passes | R8 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.8% of branches | R8 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | R8 sign-off |

The latencies of the interface datasheet (section 9) were measured by the
sign-off's bench on the RTL and by its gate-level simulation of the
synthesized and the final netlist in run R8. They are counts of clock edges
on cycle-exact SRAM models. The figures that rest on the platform's
typical-only SRAM views (SRAM read paths, power and IR drop) are estimates.

Closed in this release:

- The outline goal of the locked limits (die at most 61,126 um2) passes in
  the sign-off.
- The clock trunk is drawn 0.16 um wide on M6 (east-west) and M7
  (north-south), which cut the routed insertion at SS from 313.1 to 298.7 ps
  (`runs/r7_closure.rst`).
- The retimed register list names six register groups by pattern instead of
  three whole units, with the cause (naming of unpacked arrays) stated, and
  `make signoff` proves the final routed netlist against the RTL.
- The worst paths of every class, the routed bus plan, the utilization of
  every run, standalone hand-off SDCs, pin and macro tables and the five bench
  gaps are on record.

Open items:

- Power is 159.9 mW, of which about 132 mW is the macros': the sign-off adds
  the specification's 2.5 mW and 1.2 mW SRAM estimates to the platform
  Liberty's own macro power, so the drop is computed with about three times
  the specification's SRAM power. The drop passes all the same.
- A probe outside the committed bench found that the capture buffer's 16-bit
  gap count wraps after 65,536 idle cycles. A burst left idle that long with
  the gap close off (BURST_GAP = 0) does not close at once when BURST_GAP is
  then written, as the interface datasheet (section 8) requires. The bench's
  run `gap_wrap` covers it and fails on release 1.0 (`tb/pending`), and the
  RTL is unchanged (`runs/bench_gaps.rst`). While it fails, the coverage and
  mutant checks of the test command stop with an error, since both need every
  run to pass.
- Five surviving mutants were analysed as changing nothing at the ports under
  legal inputs (`runs/bench_gaps.rst`); no formal proof was run for them.
- INTERNAL_PES = 2 is tested only in the array's unit bench.
- The hand-off SDC gives up to 17.6 ps more port slack than the flow's timing
  at `pilot_subband[1]` and `cfg_in_data[28]`, more than the 5% derate of the
  tree (integration notes, section 2.2).
- The worst setup class is the processing-element pipeline (+19.7 ps, 19 to
  24 cells deep); useful skew and SLVT cells on it were not tried
  (`runs/r7_closure.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with the equivalence check of the placed
netlist, the floorplan and scan target check, the timing coverage check and
the early sign-off run on the placed layout, and the project's four-state and
scan shift simulations. It took about 8 minutes in a clean clone with an
empty home folder.

`make signoff` rebuilds every stage from RTL to GDS, runs the project's own
checks on the final layout (four-state, scan shift, SLVT share, target check,
clock report of the placed and the routed tree, trunk layers, bus slack, worst
paths, utilization and the proof of the final netlist against the RTL), writes
the hand-off views and runs the whole sign-off. Run R7 took about 25 minutes to
the views and 35 minutes of sign-off on 15 cores. `SIGNOFF_OPTIONS` passes
`--record` or `--release` to the sign-off, one at a time. Single stages are `make synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views` and `picture`.
A stage runs again only when the content of its inputs changes. Results go to
`build/`.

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
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface datasheet, review table, bus plan, integration notes |
| `runs/` | Run table and run records |

## RTL freeze

RTL freeze is declared at commit 1fe8ac2 (no RTL change since commit dfb881f). The outline is fixed from 50%
starting utilization as a 3:1 rectangle with the short edges west and east:
die 423.954 um by 144.180 um (61,126 um2), core 419.634 um by 139.860 um. From
here an RTL change needs a reason from a report, a review or a failing test.
