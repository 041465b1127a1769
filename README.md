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

![Layout of the routed block, run R6](doc/layout.png)

The picture is drawn by `make picture` (`flow/picture.tcl`) from the final
layout of run R6. The specification is `doc/plan.rst`, the ports, registers and
collisions are in `doc/interface.rst`, the bus plan is in `doc/bus_plan.rst`,
and the integration notes and hand-off views are in `doc/integration.rst`.

## Status

**Signed off.** Run R6 (`signoff run signoff/nulling_engine.toml --record` on
the layout built at commit 36b6e77) gave SIGNOFF PASS: 29 checks passed, and
frozen, antenna, rebuilt, levels and record had nothing to judge. Its figures
are recorded in `runs/signoff.csv`. RTL freeze is declared (see below).

The targets of the specification and the measured results are given below.
The figures come from run R6 (the layout built at commit 36b6e77, whole
sign-off with the configuration of that commit, SIGNOFF PASS)
unless the last column says otherwise. Every
run is listed in `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, mode `func` | 909 ps at SS, 0.63 V, 100 C | met: final report +14.4 ps setup (SS), +12.2 ps hold | R6 sign-off slack PASS, flow final report |
| Clock, mode `shift` | 10 ns | met | R6 sign-off slack PASS |
| Clock uncertainty | 30 ps setup, 8 ps hold | applied in both modes | R6 sign-off, sdc |
| Clock insertion | at most 350 ps | 323.9 ps at SS (latest register) | R6, `make checks` clock report |
| Clock skew | at most 80 ps | 41.3 ps at SS (clock report) | R6 |
| Port budgets (pilot 364, weight 455, configuration and strobe 409 ps) | met | met, port registers within 13.2 ps of the mean arrival | R6 sign-off, slack and clocks |
| Outline | 3:1, west and east short, from 50% | die 423.954 um x 144.180 um, core 3.000:1, 53.4% utilization at the end | R6 |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | R6 sign-off, routing |
| SLVT share | at most 35% of cells | 13.8% of the final netlist (7.1% after synthesis) | R6, `scripts/cell_share.py` |
| Static IR drop | at most 3% per rail | 1.61% on VDD and 1.59% on VSS at 160 mW |  R6 sign-off, ir |
| Standard cells | planned 52,000 (ceiling 104,000) | 53,115 after synthesis | R6 sign-off, size and placement |
| Re-estimate after the last pilot | at most 24,000 cycles | 20,861 (at most 20,863 over the runs), RTL and both netlists | bench, R6 gate simulation |
| Factor read-modify-write | at most 10 cycles | 8, RTL and both netlists | bench, R6 gate simulation |
| Strobe to first restored word | at most 5 cycles | 3, RTL and both netlists | bench, R6 gate simulation |
| Scan | 8 chains at 100 MHz | 8 chains of 1,468 flops, shift simulation passes on the final netlist | R6, `scripts/scan_shift.py` |
| DRC and LVS | clean | 0 violations beyond the stock markers, LVS passes | R6 sign-off |
| Coverage | 90% of lines and branches | 99.0% of lines, 95.5% of branches | R6 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | R6 sign-off |

Open items:

- Power is 160 mW, of which 132 mW is the macros': the sign-off adds the
  specification's 2.5 mW and 1.2 mW SRAM estimates to the platform Liberty's
  own macro power (91.6 mW), so the drop is computed with about three times
  the specification's SRAM power. The drop passes all the same.
- The clock trunk nets are asked for M7, which is vertical in this kit, and the
  router leaves that layer on the east-west run. Insertion is 323.9 ps against
  350 ps.
- Five surviving mutants were analysed as changing nothing at the ports under
  legal inputs (reasons in `runs/`); no formal proof was run for them.
- Bench weaknesses: the factor window values, counter saturation, a counter
  clear against a drop in one cycle, a burst close between the two DIAG_INIT
  writes, and a gap close just after the quiet time are not tested;
  INTERNAL_PES = 2 is tested only in the array's unit bench.
- Figures that involve the SRAMs rest on the platform's typical-only macro
  views and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with the equivalence check of the placed
netlist, the floorplan and scan target check, the timing coverage check and
the early sign-off run on the placed layout, and the project's four-state and
scan shift simulations. It took about 23 minutes in a clean clone with an
empty home folder.

`make signoff` rebuilds every stage from RTL to GDS, runs the project's own
checks on the final netlist (four-state, scan shift, SLVT share, target check,
clock report, bus slack), writes the hand-off views and runs the whole
sign-off, which takes about 40 minutes. Single stages are `make synth`,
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
