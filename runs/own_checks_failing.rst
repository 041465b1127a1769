.. ============================================================================
.. own_checks_failing.rst : each own check seen to fail once
.. ============================================================================

=================================================
Own checks seen to fail on a bad input
=================================================

Every check that the project writes was run once on a bad input made for the
purpose in a scratch copy under ``build/``, and failed. The four-state and scan
checks are also planted by the sign-off's fault check at every whole run
(``[[fault]]`` in the sign-off configuration). The trials are listed below.

==================================== ============================================ ==========================================================
Check                                Bad input                                    What it printed
==================================== ============================================ ==========================================================
Four-state (``four_state.py``)       ``weight_valid`` without its reset           ``unknown weight_valid = x after edge F+3``,
                                     (``tests/faults``)                           ``0 passed, 1 failed``
Scan shift (``scan_shift.py``)       One SI pin of a chain left open              ``FAIL chain``, chain 6 ``after 580 flops reaches nothing``
Scan shift                           SE of one clock gate tied to 0               chain 4 ``stays unknown`` in the simulation
Target check (``target_check.tcl``)  Capture macro C1 turned to MX                ``2 macros face no partner``
Target check                         45% starting utilization                     utilization FAIL
Clock report (``clock_report.tcl``)  Insertion limit set to 250 ps                exit 1 on insertion
Timing coverage (``unconstrained``)  ``weight_*`` output delays removed in both   233 endpoints untimed in every mode
                                     modes
Constraint log scan                  A constraint on a port that does not exist   FAIL on the unmatched object
SLVT share (``cell_share.py``)       Trial netlist at the stock leakage price     ``FAIL`` at 47.6% SLVT
Bus slack (``bus_slack.tcl``)        Wrong register name in one segment           ``FAIL C1 - matches nothing at its end``
Bus slack                            Segment C3 reversed                          ``FAIL C3 - has no timed path``
Bus slack                            Routed wires deleted in memory               ``FAIL P1 - has routed wire on 0 of its 1459 nets``
Testbench                            One weight bit flipped in a case             ``BENCH FAIL ... update beam 0 subband 13``
Testbench                            ``cfg_in_ready`` one edge late into reset    ``port active in reset``
Array unit bench                     One expected word flipped                    ``UNIT FAIL``
PE unit benches                      One corrupted vector                         ``BENCH FAIL`` on exactly that vector
SDC read-back (``sdc_readback.py``)  Hand-off SDC of ``func``, slow corner,       ``FAIL nulling_engine_func_slow.sdc (slow):``
                                     with ``set_load`` on ``wieght_*``            ``[WARNING STA-0366] port 'wieght_*' not found.``
Standalone SDC (``standalone_sdc``)  Weight output delay of ``func`` without      ``line not resolved: set_output_delay``
                                     ``-max``                                     ``{*}$outside 455 $weight_outputs``, exit 1
View figures (``view_figures.py``)   Hand-off LEF without ``scan_out[7]``         ``FAIL pin table has 586 pins, LEF 585`` and
                                                                                  ``FAIL slow Liberty has 586 pins, LEF 585``
Worst paths (``worst_paths.tcl``)    Processing-element class pattern renamed     ``FAIL pe has no endpoint``,
                                     in a scratch copy of the script              ``FAIL 1 problems in setup func slow``, exit 1
Utilization (``utilization.tcl``)    Limit set to 50%                             ``FAIL utilization 53.73% is above 50%``, exit 1
Utilization                          Floorplan database, nothing placed           ``FAIL 53115 instances are not placed``, exit 1
Trunk layers (``trunk_layers.py``)   A rule name that no net carries              ``FAIL no net with the rule clock_trunk_x in``
                                                                                  ``build/final/nulling_engine.def``, exit 1
Bus tables (``bus_tables.py``)       Segment C2 removed from the fast corner's    ``FAIL C2 - is measured at one corner only``,
                                     table                                        ``FAIL 2 problems in the bus segment reports``, exit 1
Final proof (``equiv-final``)        Final netlist with instance ``_061619_``     ``FAIL equivalence of ... bad_final.v and the RTL``
                                     turned from ``NOR2x1`` into ``OR2x2``        ``(exit 1 ...)``; the difference was found at the
                                                                                  write enable of capture bank 7
Older RTL (``older_rtl.sh``)         Release 1.2 RTL with one space added in      ``capture_buffer.sv: FAILED``, ``FAIL ... does not``
                                     ``capture_buffer.sv``                        ``match .../eco/release-1.1.sha256``, exit 1
Older RTL                            A reverse patch that does not exist          ``FAIL eco/missing.patch is missing or empty``,
                                                                                  exit 1
SDC comparison (``sdc_compare.py``)  Release 1.1's hand-off SDC on its own        ``FAIL func slow: pilot_data[111] hold hand-off``
                                     layout                                       ``146.24 flow 126.10 difference +20.14``
                                                                                  (``runs/sdc_comparison.rst``)
SDC comparison on the sign-off's     Release 1.2's hand-off SPEF, reference       ``FAIL func slow: pilot_subband[1] hold``
extraction (``sdc_compare.py``)      extracted as the sign-off extracts           ``hand-off 201.83 sign-off 182.57 difference +19.26``
                                                                                  (``runs/spef_comparison.rst``)
Model cases (``make model``)         One hex digit changed in a committed case    ``FAIL the regenerated cases differ``, exit 2
                                     of ``forget_min``                            (``model/README.rst``)
Leakage (``leakage_corners.py``)     Final netlist with instance ``_061637_``     ``FAIL cell NAND2x9_ASAP7_75t_R is in no Liberty of``
                                     turned from ``NAND2x1`` into ``NAND2x9``,    ``corner SS (1 instance, first _061637_)``, the same
                                     a drive that the kit does not have           line for TT, exit 1
Leakage                              SLVT SS Liberty of the sequential cells      ``FAIL .../cut_SEQ_SLVT_SS.lib: 5 groups left open``,
                                     cut off after 700,000 bytes                  exit 1
Leakage                              Final netlist with ``((`` opening the pin    ``FAIL .../unparsed.v: unparsed connections of``
                                     list of ``_061637_``                         ``_061637_: (``, exit 1
Power table (``power_table.py``)     Per-instance power file with 1 mW added to   ``combinational_power_mw table 12.0021 sign-off``
                                     the internal power of ``_061637_``           ``11.0021 difference +0.999995 mW FAIL``, the same
                                                                                  for internal power and ``power_mw``, exit 1
Spare reach (``spare_reach.py``)     Release 1.4's final DEF with the 19 cells    ``FAIL u_boundary_pe.dx_low_im_3[13]$_DFF_P_ is``
                                     and two tie nets of cluster 012 deleted      ``31.89 um from a complete cluster, beyond 30.0``
                                                                                  ``um, not listed``, two more such lines, exit 1
Spare table (``spare_table.py``)     Release 1.4's final DEF with output Y of     ``FAIL tie net spare_007_lo reaches``
                                     ``spare_008_inv_r_0`` added to net           ``spare_008_inv_r_0 Y, outside cluster 007`` and
                                     ``spare_007_lo``                             ``FAIL spare_008_inv_r_0 output pin Y is connected``
                                                                                  ``to spare_007_lo``, exit 1
Start nets (``start_nets.py``)       Release 1.4's final DEF with the first       ``FAIL start net _000384_ has other wiring``,
                                     wire point of ``_000384_`` moved by 1 nm     ``FAIL 1 start nets rewired, 0 removed``, exit 1
Mask changes (``mask_changes.py``)   Release 1.3's final GDS against release       13 lines such as ``FAIL Active drawing (11/0) changed,``
                                     1.4's, with M2 to M5 and V1 to V4 allowed     ``not allowed: XOR 37.7925 um2, 0 texts``, exit 1
Mask changes                         Release 1.4's final GDS with                  ``FAIL 17 problems; layers changed outside the allowed``
                                     ``u_capture_buffer.burst_close$_DFF_P_``      ``list: well drawing, well pin, fin drawing, ...``
                                     moved 0.054 um east, the same list            ``BOUNDARY drawing``, every difference within 313.470
                                                                                   70.461 314.912 70.740 um, exit 1
Mask changes                         Release 1.4's final GDS with one box on       ``FAIL GDS layer 200/7 is not in the layer map ...`` and
                                     layer 200/7, and M22 in the allowed list      ``FAIL allowed layer M22 is not in the layer map ...``,
                                                                                   exit 1
Spare reach (``spare_reach.py``)     Release 1.4's final DEF with one input each   ``incomplete spare_012: uses spare_012_and2_r_0``
                                     of three cells of cluster 012 moved from      ``(B=_010020_), ...``, ``FAIL u_boundary_pe.dx_low_im_3``
                                     its tie nets onto signal nets                 ``[13]$_DFF_P_ is 31.89 um from a complete cluster,``
                                                                                   ``beyond 30.0 um, not listed``, two more, exit 1
Spare reach                          Release 1.4's final DEF with inputs of two    ``FAIL u_capture_buffer.snapshot_count[20][2]$_DFFE_PP_``
                                     cells of cluster 028 moved onto signal nets   ``is 44.47 um from a complete cluster``, 161 more
                                                                                   registers and clock gates beyond 30 um, exit 1
Spare table (``spare_table.py``)     Release 1.4's final DEF with input A of       ``FAIL spare_028_inv_r_0 input A is not connected``,
                                     ``spare_028_inv_r_0`` taken off its tie net   exit 1
                                     and left open
Metal ECO picture                    A cell list with ``spare_099_inv_r_0`` and a  ``2 names of eco_cells_bad.txt and eco_nets_bad.txt``
(``picture_metal_eco.tcl``)          net list with ``no_such_net``                 ``are not in ...: cell spare_099_inv_r_0, net``
                                                                                   ``no_such_net``, exit 1, no picture
Metal ECO picture                    ``PICTURE_UNIT`` set to ``u_capture_bufer``   ``no placed cell of u_capture_bufer in ...``, exit 1
Limits comparison                    The grade's limits with the cell ceiling      ``FAIL cells: 104000 -> 110000``, ``1 faults``, exit 1
(``limits_compare.py``)              raised to 110,000 as well
Start nets with the spare stage's    Release 2.0's spare layout, whose stage       ``FAIL 43 start nets rewired``, seven of them
list (``start_nets.py``)             listed 36 of the 43 start nets that the       ``not listed``, exit 1
                                     router moved (by wire length and box alone)
Spare stage rule check               Release 2.0's tie wires as the scratch        ``spare_wires: 2 tie nets with violations:``
(``spare_wires.tcl``)                session left them (run R25)                   ``spare_002_lo spare_006_hi``, five violations
Limits comparison of release 3.0     The compact outline's configuration and      ``FAIL cells: 104000 -> 110000``, ``1 faults``, exit 1
(``limits_compare.py``)              its limits copied outside the repository,
                                     the cell ceiling raised to 110,000 as well
Target check with the compact        Release 1.0's placed database, which has     ``FAIL outline core 419.634 x 139.860 um (set``
outline's settings                   release 1.5's outline                        ``374.220 x 124.740)``, ``FAIL die area die 423.954 x``
(``target_check.tcl``)                                                            ``144.180 um, 61125.7 um2 (at most 48900 um2)``, all
                                                                                  three macro groups outside their spans, ``FAIL 5``
                                                                                  ``targets missed``, exit 1
Pin order of the views               Release 1.5's pins table with ``rst_n`` and  ``FAIL pin order of nulling_engine_pins.csv: 586 pins``
(``view_changes.py --same-order``)   ``clk`` swapped, against the same table      ``compared, 2 differ``, ``rst_n: input west 1 -> input``
                                                                                  ``west 2`` and the same line for ``clk``, exit 1
LEF comparison (``lef_changes.py``)  Release 1.5's LEF with pin ``pilot_valid``   ``FAIL pin pilot_valid layer M4 -> M3``, ``FAIL 1``
                                     on M3, against the same LEF                  ``problems in the ports, pin layers, edges or``
                                                                                  ``directions``, exit 1
LEF comparison                       Release 1.5's LEF without ``scan_out[7]``    ``FAIL port scan_out[7] missing``, exit 1
LEF comparison                       Release 1.5's LEF with the line              ``FAIL ...:310: unparsed line in pin:``
                                     ``ANTENNAGATEAREA 0.024 LAYER M4 ;`` in pin  ``ANTENNAGATEAREA 0.024 LAYER M4 ;``, exit 1
                                     ``cfg_in_valid``
LEF comparison                       Release 1.5's LEF with ``weight_valid`` an   ``FAIL pin weight_valid direction OUTPUT -> INPUT``,
                                     input                                        exit 1
LEF comparison                       Release 1.5's LEF with the shape of          ``FAIL pin pilot_valid edge west -> east``, exit 1
                                     ``pilot_valid`` moved to the east edge
Keep-outs of the target check,       3.0-flow's placed database with the halo     ``FAIL keep-outs 6340 cells inside a macro halo of``
compared in database units           set to 1.2 um in x                           ``1.2 x 1.08 um``, ``FAIL 1 targets missed``, exit 1
Edge order of the pin placement      A copy of the floorplan scripts that places  ``Error: floorplan.tcl, 67 pins: the west edge's``
(``flow/pins.tcl``)                  ``clk`` and ``rst_n`` in each other's places ``order differs from build/final/nulling_engine.def``,
                                     after the edges are placed                   exit 2
==================================== ============================================ ==========================================================

The scratch copies are not kept in the repository. The three hand-off trials
were run on the views of run R6. The six trials above the last rule were run
on the final layout of run R7 (commit 72862cb), with the inputs of the same
make targets and the script or netlist changed as listed; each exited with 1.

The two trials of ``older_rtl.sh`` were run at commit 3ae3c71 on scratch
copies of ``rtl/``; the unchanged copy made release 1.1's RTL and passed.

The three leakage trials and the power-table trial were run at commit 016c65f
on scratch copies of the final netlist, the Liberty file and the sign-off's
power folder of run R14 (release 1.2 at commit af11ddb). The unchanged inputs
passed, and a netlist with every SLVT cell outside the clock tree turned into
its RVT twin gave the same reduction with ``--before`` (40.74% at SS) as the
script's own all-RVT line for SLVT cells.

The trial of the comparison on the sign-off's extraction was run at commit
292c2a7 of a side branch (in main from 587764e) by ``make sdc-compare`` on a copy of release 1.2's build of run R14,
with the reference of release 1.3 set on the command line. The script
failed in every mode and corner and exited with 1.

The trials of the mask comparison, the spare reach, the spare table and the
metal ECO picture were run with the scripts as they were committed with
the mask comparison, on scratch copies of the final views of releases 1.3
and 1.4 rebuilt by the flow. Release 1.4's GDS against itself passed in 47 s, and
each failing comparison took 43 to 46 s on 8 threads. The reach trial on
cluster 028 shows that a fix which takes any cell of that cluster puts 162
registers and clock gates beyond the reach, so each such fix needs rows in
``flow/spare_far.tsv``.

The limits comparison was seen failing at commit dd0337e on a scratch copy of
the grade's limits file. The start-net and rule-check trials were release
2.0's own spare stage in run R25 (commit 567ba27 and the one before): the
first listed the moved start nets by the length and box of their wires,
which missed seven, and now compares every shape. The final spare stage
(centres for 24 um) found no tie net with a violation, so its repair did not
run in the record run.

The limits comparison and the target check of release 3.0 were seen failing
on top of commit ec76c91. The copied configuration of the limits trial
includes the copied limits file, and the trial was run as follows::

   make limits-compare LIMITS_CONFIG_compact=/tmp/limits-trial/nulling_engine_compact.toml

Release 2.0's comparison in the same call passed, and make exited with 2.
The target check was run on ``build/release-1.0/place/place.odb`` with the
settings that make gives ``RELEASE=3.0-flow`` (``CORE_SIZE`` 374.220 124.740,
``DIE_AREA_MAX`` 48900, ``SPAN_UNIT`` um). With the settings of
``RELEASE=1.0`` the same database passed every target, and so did release
2.0's placed database with the settings of ``RELEASE=2.0-flow``.

The pin-order and LEF trials ran in ``/tmp`` on copies of release 1.5's
views at commit 87cc621 with the working tree of that time. The keep-out
trial ran at commit 69f3ca7. Before that commit the keep-out check compared
micrometres as floating-point numbers and counted 356 end caps that abut a
halo of the compact floorplan as inside it. The edge-order trial ran the
floorplan stage of ``RELEASE=3.0-flow`` at commit a2d6fea from a copy of
``flow/`` in ``/tmp``, with two ``place_pin`` lines added after the edges
are placed.
