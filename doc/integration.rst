================================
Nulling engine integration notes
================================

1. Block
========

The nulling engine (``nulling_engine``) is delivered as a hard block for the
ASAP7 kit, one instance for each polarization. It has one clock, one reset and
no inner supply domain. The outline is a 3:1 rectangle with the short edges
west and east. It was fixed at RTL freeze from the synthesized area: the die
is 423.954 um by 144.180 um and the core 419.634 um by 139.860 um, with a
margin of 2.16 um on every side. The hand-off LEF gives the same size.

The block routes its signals on M1 to M7 and its power grid on M8 and M9. The
LEF obstructs every routing layer over the block outside its pins, so the chip
routes around it.

The table below gives what each edge faces on the chip.

====== ===================================== ================================
Edge   Ports                                 Neighbour on the chip
====== ===================================== ================================
West   Pilot port, clock and reset           Donor-receiver FFT (abutted),
                                             clock generator at the south end
East   Weight port                           Precoder, across a channel
South  Configuration link, beam strobe       Configuration sender, beam switch
North  Scan                                  Scan access
====== ===================================== ================================

2. Pins
=======

2.1 Pin order
-------------

The pins of run R7 stand on the edges as listed below. Positions are the
centres of the pin shapes, measured along the edge from its south end (west and
east edges) or its west end (south and north edges), and pins are numbered in
the same direction. The hand-off file ``nulling_engine_pins.csv`` gives every
pin with its layer, edge, order and position, and the table is printed from it
by ``scripts/view_figures.py``.

===== ======================== ===== ===== ================== =========
Edge  Pins                     Layer Count Span (um)          Order
===== ======================== ===== ===== ================== =========
West  rst_n                    M4    1     3.852              1
West  clk                      M4    1     3.948              2
West  pilot_valid              M4    1     60.204             3
West  pilot_subband[0] to [4]  M4    5     60.300 to 60.684   4 to 8
West  pilot_data[0] to [255]   M4    256   60.780 to 85.260   9 to 264
South cfg_in_valid             M5    1     222.252            1
South cfg_in_ready             M5    1     222.348            2
South cfg_in_data[0] to [31]   M5    32    222.444 to 225.420 3 to 34
South cfg_out_valid            M5    1     225.516            35
South cfg_out_ready            M5    1     225.612            36
South cfg_out_data[0] to [31]  M5    32    225.708 to 228.684 37 to 68
South beam_strobe              M5    1     376.524            69
South beam_index[0] to [2]     M5    3     376.620 to 376.812 70 to 72
East  weight_valid             M4    1     52.140             1
East  weight_beam[0] to [2]    M4    3     52.236 to 52.428   2 to 4
East  weight_subband[0] to [4] M4    5     52.524 to 52.908   5 to 9
East  weight_data[0] to [223]  M4    224   53.004 to 74.412   10 to 233
North scan_in[0]               M5    1     3.180              1
North scan_out[0]              M5    1     53.580             2
North scan_in[1]               M5    1     55.692             3
North scan_out[1]              M5    1     105.228            4
North scan_in[2]               M5    1     108.108            5
North scan_out[2]              M5    1     154.668            6
North scan_in[3]               M5    1     160.524            7
North scan_en                  M5    1     204.492            8
North scan_out[3]              M5    1     210.732            9
North scan_out[4]              M5    1     213.036            10
North scan_in[4]               M5    1     213.132            11
North scan_out[5]              M5    1     265.452            12
North scan_in[5]               M5    1     265.548            13
North scan_out[6]              M5    1     317.964            14
North scan_in[6]               M5    1     318.060            15
North scan_in[7]               M5    1     370.380            16
North scan_out[7]              M5    1     371.052            17
===== ======================== ===== ===== ================== =========

The scan pins of chain k stand above the k-th eighth of the block.

The meaning, width and timing of every port are given in the Nulling engine
interface datasheet, section 2. The pilot and weight ports have no ready
signal. The precoder must take a word in every cycle in which
``weight_valid`` is high.

2.2 Port timing
---------------

Every port is registered right at the block edge. The budgets below are the
external delays the chip may use, counted from the clock at the block's
registers and not from the clock pin. The reference is the register nearest
the mean clock arrival, as section 2.3 gives. The port registers lie within
30 ps of that mean. The block is signed off with the drivers and loads listed.

================================ ====== ============ ============= ========================= =======
Ports                            Mode   Input delay  Output delay  Driver                    Load
================================ ====== ============ ============= ========================= =======
``pilot_*``                      func   0 to 364 ps                ``BUFx4_ASAP7_75t_R``     4 fF
``weight_*``                     func                0 to 455 ps                             10 fF
``cfg_*``                        func   0 to 409 ps  0 to 409 ps   ``BUFx4_ASAP7_75t_R``     4 fF
``beam_*``                       func   0 to 409 ps                ``BUFx4_ASAP7_75t_R``     4 fF
``scan_*``                       shift  0 to 4 ns    0 to 4 ns     ``BUFx4_ASAP7_75t_R``     4 fF
================================ ====== ============ ============= ========================= =======

The lower figure of each range is the least external delay that the hold
check allows. An input may therefore change right at the clock edge.
``scan_en`` is held at 0 in mode ``func``. In mode ``shift`` it has the scan
ports' budget, timed from the pin through its buffer tree to every scan
enable and clock-gate test enable.

2.3 Port delays in the hand-off SDC
-----------------------------------

The hand-off SDC files give the budgets of section 2.2 as plain delays counted
from the edge at the ``clk`` pin, with the clock propagated through the block's
own tree. The constraints of the flow and the sign-off count every budget
from the clock pin of one reference register, the register whose clock
arrival lies nearest the mean arrival at the block's registers (macros and
clock gates left out). The timer takes the late arrival at that pin for a
``-max`` delay and the early arrival for a ``-min`` delay. The hand-off SDC
writes the same arrivals as numbers, with the derates of the constraints
included. For a budget B, an early arrival E and a late arrival L, the
delays are as given below.

======== ============ ============
Delay    Input        Output
======== ============ ============
``-max`` B + L        B - L
``-min`` B + E        B - E
======== ============ ============

Every ``-min`` budget of section 2.2 is 0. Each delay is rounded to 0.1 ps, up for ``-max`` and down for ``-min``, so
that it never gives more slack than the reference register does.

The reference is found on the final layout with its extracted parasitics, in
one timer session for each mode and corner, so there is one SDC for each
pair. Each SDC header names its register and gives both arrivals. The values
on the layout of release 1.1 are listed below in ps, with the mean that
``scripts/view_figures.py`` reads from the headers. They were read in the
comparison run recorded in *Hand-off SDC against the flow on release 1.1*.

===== ======= ================================================== ====== ====== ======
Mode  Corner  Reference register                                 Early  Late   Mean
===== ======= ================================================== ====== ====== ======
func  slow    ``u_flush_unit.tag_delay[0][2][3]``                227.37 267.58 247.5
func  typical ``u_scheduler.g_snapshot[0].pilot[63]``            177.63 206.28 192.0
func  fast    ``u_scheduler.g_copy[0].g_entry[15].value_im[17]`` 151.64 174.57 163.1
shift slow    ``u_boundary_pe.b2d_3[5]``                         230.68 269.08 249.9
shift typical ``u_boundary_pe.b2d_high_2[2]``                    179.02 207.47 193.2
shift fast    ``u_weight_history.word_valid[124]``               151.90 175.28 163.6
===== ======= ================================================== ====== ====== ======

At the slow corner in mode ``func``, for example, the pilot inputs get
``-max`` 631.6 ps and ``-min`` 227.3 ps, and the weight outputs get ``-max``
187.5 ps and ``-min`` -227.4 ps.

``make views`` compares the hand-off SDC with the flow at every signal port
in each mode and corner (``scripts/sdc_compare.py``). The flow's slack is
taken on the final layout with the constraints as signed off, in the session
that writes the SDC. The hand-off slack is taken in the read-back of section
6.2. For each port the worst setup and the worst hold path are compared. The
check fails where the hand-off slack exceeds the flow's by more than 1 ps,
where a port is listed or timed on one side only, and where a table can't be
read. Ports that neither side times are listed. These are ``clk``, the hold
check of ``rst_n`` and, in mode ``func`` only, ``scan_en``, which is held by
case analysis there.

The table below gives the largest difference, hand-off minus flow, over all
ports of each mode and corner on the layout of release 1.1 (ps). It compares
the SDC of release 1.1, which counted from the mean arrival, with the SDC
written from the reference register.

===== ======= ============== ============= ============== =============
Mode  Corner  Release 1.1    Release 1.1   New SDC        New SDC
              setup          hold          setup          hold
===== ======= ============== ============= ============== =============
func  slow    +20.08         +20.14        0.00           -0.03
func  typical +14.29         +14.38        0.00           -0.02
func  fast    +11.47         +11.47        0.00           -0.03
shift slow    +19.18         +19.22        0.00           -0.02
shift typical +14.27         +14.19        0.00           -0.01
shift fast    +11.69         +11.70        0.00           0.00
===== ======= ============== ============= ============== =============

The SDC of release 1.1 failed the check at every corner, at 616 of 1,167
timed port checks in mode ``func`` and 20 of 33 in mode ``shift``, all of
them at inputs. With the new SDC every difference lies between -0.10 and
0.00 ps, and the check passes. Both are measured against the flow's timing
on the flow's own parasitics, which are the hand-off SPEF.

The sign-off extracts the parasitics again from the final DEF, with the
platform's extraction rules and a resistance on every via layer, and picks
its reference register on its own parasitics. The resistances are given
below in ohms per cut. V1 to V8 are the platform's via resistances, and V9
takes the value of V8.

====== ===== ===== ===== ===== ===== ===== ===== ===== =====
V0     V1    V2    V3    V4    V5    V6    V7    V8    V9
====== ===== ===== ===== ===== ===== ===== ===== ===== =====
0.0    17.2  17.2  17.2  11.8  11.8  8.2   8.2   6.3   6.3
====== ===== ===== ===== ===== ===== ===== ===== ===== =====

The hand-off SPEF of releases 1.0 to 1.2 is the layout tool's own
extraction, and their comparison is made against the flow on that same SPEF,
as described above. That extraction also reads the via resistances of V1 to
V8, but its wire segmentation and coupling capacitances differ from the
sign-off's extraction (tools/README.rst). Against the sign-off's port slacks of
run R11, release 1.1's layout with the new SDC read back on the hand-off
SPEF gave up to 12.2 ps more hold slack (``cfg_out_data[14]``, mode
``func``, slow corner) and up to 5.5 ps more setup slack
(``cfg_out_ready``, mode ``func``, fast corner). The SDC of release 1.1
gave up to 30.1 ps and 23.8 ps. Run on the sign-off's own parasitics, the
script picked the sign-off's reference register and gave its hold slack
within 0.005 ps at every compared port, so that gap came from the SPEF and
not from the SDC.

From release 1.3 on, the final SPEF, which is handed off and from which the
Liberty views are written, is extracted as the sign-off extracts it, and the
comparison takes its reference side from the sign-off's extraction. ``make
views`` extracts the final DEF once more with the settings above, apart from
the hand-off SPEF, into ``build/views_work/nulling_engine_signoff.spef``. The
session that writes each SDC and the reference port slacks times that
extraction, so the reference register and its arrivals are those of the
sign-off's parasitics. The hand-off side stays the read-back of section 6.2
on the hand-off netlist and SPEF. The 1 ps limit and the other rules of the
check are unchanged. A hand-off SPEF that gives a port more slack than the
sign-off's extraction therefore fails it, as well as an SDC that does. On
release 1.2's final DEF the reference extraction equals the sign-off's own
SPEF of run R14, apart from its date line.

The new comparison was tried on release 1.2's layout, whose nets release 1.3
keeps, with the reference extracted as the sign-off extracts it and the
hand-off side on release 1.2's SPEF (*Hand-off SPEF against the sign-off's extraction
on release 1.2*). It failed in every mode and corner. The table below gives
the largest gain, hand-off minus reference, in ps, and the number of timed
port checks over the limit.

===== ======= ============================== ============================== ==============
Mode  Corner  Setup                          Hold                           Over the limit
===== ======= ============================== ============================== ==============
func  slow    +11.04 at ``weight_beam[2]``   +19.26 at ``pilot_subband[1]`` 583 of 1,167
func  typical +15.21 at ``weight_beam[2]``   +21.10 at ``pilot_subband[1]`` 583 of 1,167
func  fast    +17.91 at ``cfg_out_data[22]`` +22.52 at ``pilot_subband[3]`` 583 of 1,167
shift slow    +9.29 at ``scan_out[2]``       +12.26 at ``cfg_in_valid``     16 of 33
shift typical +14.45 at ``scan_out[2]``      +16.07 at ``scan_in[3]``       16 of 33
shift fast    +17.34 at ``scan_out[2]``      +18.26 at ``scan_in[3]``       16 of 33
===== ======= ============================== ============================== ==============

In this trial the SDC was written on the sign-off's extraction, as release
1.3's will be, and read back on the flow's. The sign-off's extraction
delays the clock at the reference register by 10 to 17 ps more than the
flow's, which raises every input delay and lowers every output delay, while
the registers on the hand-off side are clocked without that delay. Hold at the inputs and setup at the outputs gain most.
Release 1.2's own SDC, written on its own SPEF and read back on it, gains up
to 6.49 ps of setup and 11.66 ps of hold against the same reference, and
fails as well, at 564 to 625 checks in mode ``func`` and at 21 or 22 in
mode ``shift``.

With the hand-off SPEF replaced by the reference extraction on the same
layout, the comparison passed in every mode and corner, with every
difference between -0.04 and 0.00 ps. On release 1.3, whose hand-off SPEF is
that extraction, it passes in every mode and corner, with a largest setup
gain of +0.00 ps and every hold difference between -0.03 and +0.00 ps
(record run R16, section 6.7).

3. Clock and reset
==================

``clk`` is the only clock: 909 ps (1.1 GHz) in mode ``func`` and 10 ns in mode
``shift``, with 30 ps setup and 8 ps hold uncertainty. The tree is rooted at the
pin. Its insertion delay is at most 350 ps at the slow corner and its skew at
most 80 ps. The slow Liberty view of run R7 gives 216.1 to 279.2 ps from the
pin to the registers (section 6.3). The chip's clock tree to the FFT and the
precoder must match this insertion, because the port budgets of section 2.2
count from the clock at the block's registers.

``rst_n`` is asserted low and may fall and rise at any time. It passes a
two-flop synchronizer inside the block, so ``clk`` must run while it is low,
and it must stay low for at least three clock edges. The ports return to work a
few edges after the release, as the interface datasheet, section 3.1, gives
edge by edge. A configuration packet in progress is discarded, and the sender
starts again with a new packet. SRAM contents survive a reset.

4. Power
========

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid. The
LEF of run R7 has 19 straps of ``VDD`` and 20 of ``VSS``, at a pitch of 21.6 um
for each rail. The chip's grid connects to them from above. The figures below
are estimates (section 10 of the Nulling engine specification gives their
basis). The power density is taken over the die of section 1.

========================================== ========================================
Item                                       Value
========================================== ========================================
Supply                                     0.7 V typical, 0.63 V at the slow corner
Power, SRAMs (specification's estimate)    40.8 mW
Power, logic and clock                     40 to 60 mW
Current per rail at 0.7 V                  115 to 144 mA
Power density                              1.3 to 1.6 W/mm2
Static IR drop inside the block            at most 3% (21 mV), plan under 2%
========================================== ========================================

The block's 3% is counted from its own M9 pins down to the cells. The drop in
the chip's grid from the bumps to those pins adds to it, so the chip's budget
must leave the block its 3%.

5. Modes and scan
=================

In mode ``func`` the chip holds ``scan_en`` at 0. In mode ``shift`` the clock
runs at 100 MHz. The chip raises ``scan_en`` to shift through eight chains,
``scan_in[k]`` to ``scan_out[k]``, whose lengths differ by at most one flop,
and lowers it for a capture edge. ``scan_en`` also enables every clock gate
of the block, so the chains shift with all clocks running. The shift
constraints time both values of ``scan_en`` and give it a 4 ns budget, so it
may change up to 4 ns after a clock edge and settles in the block before the
next one. The chains are stitched in the layout. In the RTL ``scan_out`` is tied
low, and a chip simulation on the RTL sees zeros there.

6. Hand-off views
=================

6.1 Files
---------

The views of the routed block are built by ``make views`` from the final
database and are collected in ``build/views/``. The LEF abstract, the Liberty
views and the pin and macro tables are written from the database, the SDC files
are resolved from the constraints on the final layout, and the netlist, SPEF
and GDS are copies of the final results. From release 1.3 on, the final SPEF is
extracted from the final DEF with the settings of section 2.3, as the
sign-off extracts it. The SPEF of releases 1.0 to 1.2 is the layout tool's
own extraction. The files are listed below.

=========== ================================================ ==========================================
View        Contents                                         File
=========== ================================================ ==========================================
GDS         Layout merged with the kit's cells               ``nulling_engine.gds``
LEF         Outline, signal pins, M9 supply pins, and        ``nulling_engine.lef``
            obstructions on every layer in use
Liberty     Timing model at the slow, typical and fast       ``nulling_engine_slow.lib``,
            corners, mode ``func``                           ``nulling_engine_typical.lib``,
                                                             ``nulling_engine_fast.lib``
Netlist     Routed netlist with the scan chains              ``nulling_engine.v``
SPEF        Extracted parasitics of the routed block         ``nulling_engine.spef``
SDC         Constraints of modes ``func`` and ``shift`` at   ``nulling_engine_MODE_CORNER.sdc``, for
            each corner, standalone (section 2.3)            MODE ``func`` or ``shift`` and CORNER
                                                             ``slow``, ``typical`` or ``fast``
Pins        Every signal pin with direction, layer, edge,    ``nulling_engine_pins.csv``
            order along the edge and centre (um)
Macros      Every macro with placement name, instance,       ``nulling_engine_macros.csv``
            master, bounding box (um), orientation
Spares      Every spare cell with cluster, kind, master,     ``nulling_engine_spares.csv``
            flavour, origin (um), orientation and the tie    (release 1.4 on, section 7)
            net of each input
=========== ================================================ ==========================================

Both tables are comma-separated, with a title line that names the script
(``scripts/handoff_tables.tcl``) and the database that wrote them, then a line
of column names.

Each Liberty view is written in a session that loads only its own corner, with
the SPEF read back and the clock propagated. The arcs therefore include the
clock tree of the block. The models are written from the functional
constraints without the port driving cells, so that no driver delay enters
their arcs. That copy of the constraints stays in ``build/views_work/`` and is
not handed off.

Note that the derates of mode ``func`` enter the setup and hold checks and the
minimum period of the models, but not their clock to output arcs or clock tree
delays. A chip that derates the block's checks again counts them twice.

6.2 SDC read-back
-----------------

``make views`` reads each hand-off SDC back in a fresh timer session that
loads only the kit's LEF and its Liberty of that corner (cells and macros), the
hand-off netlist and the hand-off SPEF (``scripts/sdc_readback.py`` with
``scripts/sdc_readback.tcl``). The check fails on any error or warning printed
while the SDC is read, on a crash, on a session that ends before its port
reports, and on a clock whose period as read differs from the period that the
product's limits give the mode (909 ps or 800 ps in ``func``, 10 ns in
``shift``). It then reports the worst slack over all path groups of the paths
from the inputs and to the outputs, and writes the worst setup and hold slack
of every signal port for the comparison of section 2.3. The log of each
session stays in ``build/views_work/readback_MODE_CORNER.log`` and the
verdicts are collected in ``build/views_work/sdc_readback.rpt``. On the
layout of release 1.1 (the comparison run of section 2.3) every SDC was read
without an error or warning, with the port slacks below (ps).

===== ======= =========== ========== ============ ===========
Mode  Corner  Input setup Input hold Output setup Output hold
===== ======= =========== ========== ============ ===========
func  slow    157.8       60.1       194.4        102.4
func  typical 262.0       36.4       291.5        70.0
func  fast    310.8       24.2       325.9        51.6
shift slow    278.1       73.0       5698.9       141.6
shift typical 349.1       43.0       5779.2       96.7
shift fast    387.3       26.9       5824.5       71.6
===== ======= =========== ========== ============ ===========

The worst input setup path in mode ``func`` is ``pilot_subband[1]`` at the slow
corner and ``cfg_out_ready`` into ``cfg_in_ready`` at the typical and fast
corners. In mode ``shift`` it is ``rst_n`` into the first stage of the reset
synchronizer, whose 500 ps path delay limit does not scale with the period.
In run R7 the read-back reported the first path group only, so its input
setup column showed ``rst_n`` in every row. The script was corrected before
run R8.

6.3 Figures of the views
------------------------

The figures below were read from the views of run R7 by
``scripts/view_figures.py`` (``make views`` writes its output to
``build/views_work/figures.txt``). The script fails when the LEF, the GDS, the
Liberty views and the pin and macro tables disagree on the outline, the pins
or the macros. The layout figures are listed first.

==================================== ========================================= =========
Figure                               Value                                     Read from
==================================== ========================================= =========
Outline (um)                         423.954 x 144.180                         LEF
Die in the GDS (um)                  423.954 x 144.180                         GDS
Top cells in the GDS                 nulling_engine and 394 unreferenced cells GDS
Signal pins                          586                                       LEF
Supply pins                          2                                         LEF
Pin layers                           M4 M5 M9                                  LEF
Obstructed metal layers              M1 M2 M3 M4 M5 M6 M7 M8 M9                LEF
VDD straps, pitch (um)               19, 21.6                                  LEF
VSS straps, pitch (um)               20, 21.6                                  LEF
Instances                            206,929                                   netlist
Fill, decap and tap cells among them 139,839                                   netlist
Macros                               21                                        netlist
Nets with parasitics                 75,202                                    SPEF
==================================== ========================================= =========

The Liberty figures are read from the tables at 20 ps of clock and data slew
and at the loads of the constraints (10 fF on ``weight_*``, 4 fF elsewhere).
A setup or hold figure is the worst over the pins of its group and over rise
and fall, and the clock to output figures are the latest and the earliest arc
of the group. The figures are in ps and are given below.

=========================== ======== ======== ========
Figure                      Slow     Typical  Fast
=========================== ======== ======== ========
Signal pins                 586      586      586
Minimum period of clk       895.2    644.3    513.0
Clock insertion, early      216.1    169.5    144.9
Clock insertion, late       279.2    216.9    184.0
Setup at pilot_*            62.0     24.5     14.8
Hold at pilot_*             157.4    125.5    114.3
Setup at cfg_* inputs       15.6     -10.7    -23.3
Hold at cfg_* inputs        166.1    138.0    123.5
Setup at beam_*             -10.0    -34.8    -48.7
Hold at beam_*              131.7    114.4    110.1
Setup at scan_in            -9.3     -31.1    -41.5
Hold at scan_in             143.4    123.8    115.7
Setup at rst_n              -19.5    -32.1    -40.6
Hold at rst_n               no check no check no check
clk to weight_*, late       430.9    319.5    257.8
clk to weight_*, early      351.0    267.3    221.5
clk to cfg_* outputs, late  486.4    347.1    271.3
clk to cfg_* outputs, early 363.7    269.4    217.9
clk to scan_out, late       508.0    376.6    304.1
clk to scan_out, early      377.7    280.1    226.2
=========================== ======== ======== ========

The input hold values are positive because the arcs are referred to the
``clk`` pin, ahead of the clock tree of the block. A chip that clocks the
block must hold its inputs for that time after the edge at the pin.

6.4 Macro placement
-------------------

The 21 macros of run R7 are placed as listed below, with the lower left corner
of each bounding box in um from the die origin. The placement names are those
of the specification.

==== ================== ======= ======= ===========
Name Master             x       y       Orientation
==== ================== ======= ======= ===========
C0   fakeram7_64x256    18.926  2.160   MY
C1   fakeram7_64x256    18.926  95.208  R180
C2   fakeram7_64x256    68.395  2.160   R0
C3   fakeram7_64x256    68.395  95.208  MX
C4   fakeram7_64x256    108.295 2.160   MY
C5   fakeram7_64x256    108.295 95.208  R180
C6   fakeram7_64x256    157.745 2.160   R0
C7   fakeram7_64x256    157.745 95.208  MX
D0   fakeregfile_128x64 265.864 2.160   MY
D1   fakeregfile_128x64 283.962 2.160   R0
H0   fakeram7_64x256    341.204 2.160   MY
H1   fakeram7_64x256    341.204 95.208  R180
H2   fakeram7_64x256    388.494 2.160   R0
H3   fakeram7_64x256    388.494 95.208  MX
R0   fakeregfile_128x64 232.936 108.408 R180
R1   fakeregfile_128x64 251.039 108.408 MX
R2   fakeregfile_128x64 265.864 108.408 R180
R3   fakeregfile_128x64 283.962 108.408 MX
R4   fakeregfile_128x64 232.936 2.160   MY
R5   fakeregfile_128x64 251.039 2.160   R0
R6   fakeregfile_128x64 298.792 108.408 R180
==== ================== ======= ======= ===========

6.5 Changes in release 1.1
--------------------------

Release 1.1 is release 1.0's layout with the gap count ECO (interface
datasheet, section 4.1). The ECO added 62 cells beside the gap count registers,
removed 43 and moved none, and the pins, pin order, outline, placement of every
other cell, macros and clock tree are those of release 1.0. ``make
view-changes`` builds the views of both releases and compares them by SHA-256
(``scripts/view_changes.py``). It fails if the LEF, the pin table or the macro
table differ. The result of release run R10 is given below, with the first 16
hex digits of each checksum. Until release 3.0 a GDS file carried the date
of its writing in its headers, so its checksum changed at every build. The
GDS of every release is now written without dates, and one final DEF gives
one file (``runs/gds_checksums.rst``).

==================================== ================ ================ =========
View                                 Release 1.0      Release 1.1      Result
==================================== ================ ================ =========
``nulling_engine.lef``               7e857258578a2173 7e857258578a2173 identical
``nulling_engine_pins.csv``          a4fb0eebbdcb1d91 a4fb0eebbdcb1d91 identical
``nulling_engine_macros.csv``        932d99afe44038ad 932d99afe44038ad identical
``nulling_engine_func_slow.sdc``     c3706fdb72fa4f34 c3706fdb72fa4f34 identical
``nulling_engine_func_typical.sdc``  81d5af033bc5039c 81d5af033bc5039c identical
``nulling_engine_func_fast.sdc``     aceab469fefeca4f aceab469fefeca4f identical
``nulling_engine_shift_slow.sdc``    0036c79c4659b950 0036c79c4659b950 identical
``nulling_engine_shift_typical.sdc`` e768ba594e8f8db1 e768ba594e8f8db1 identical
``nulling_engine_shift_fast.sdc``    338fb2f5b08a29bf 338fb2f5b08a29bf identical
``nulling_engine_slow.lib``          28dabd137eeb9fe5 b9ea5903757a1836 changed
``nulling_engine_typical.lib``       aca945a059cd35fe 3862478d2c8b481f changed
``nulling_engine_fast.lib``          21d9b069732dbdb5 2fa4406a8fc23912 changed
``nulling_engine.v``                 27031a9fdf1f8393 4e0814a4f8a7a871 changed
``nulling_engine.spef``              1809aca70beea6e1 382edff46aa5cbe7 changed
``nulling_engine.gds``               8202d7bff7b159d9 3ed7dffe70acc9f8 changed
==================================== ================ ================ =========

A chip that has taken release 1.0 keeps its floorplan, pin assignment and
constraints, and takes the new netlist, SPEF, GDS and Liberty views. The
Liberty views differ from release 1.0's in the cell area (30,763.9 to
30,765.2 um2) and in table values by at most 0.02 ps. In the figures of
section 6.3 the early clock insertion at the slow corner reads 216.0 ps
(216.1 in release 1.0), the netlist has 206,936 instances with 139,827 fill,
decap and tap cells (206,929 and 139,839), and the SPEF has 75,221 nets
(75,202). The other figures of section 6.3 are unchanged.

6.6 Changes in release 1.2
--------------------------

Release 1.2 is release 1.1's layout with the strobe ECO (interface datasheet,
section 5.1). The ECO added a register and an AND2 beside the strobe
register, removed and moved no cell, and kept the pins, pin order, outline,
macros and clock tree of release 1.1, with the new register as one more sink
on an existing leaf. ``make view-changes`` builds the views of releases 1.1
and 1.2 and compares them as in section 6.5. Release 1.1's views are written
as they were released, with the SDC counted from the mean clock arrival. The
result of record run R12 is given below.

==================================== ================ ================ =========
View                                 Release 1.1      Release 1.2      Result
==================================== ================ ================ =========
``nulling_engine.lef``               7e857258578a2173 7e857258578a2173 identical
``nulling_engine_pins.csv``          a4fb0eebbdcb1d91 a4fb0eebbdcb1d91 identical
``nulling_engine_macros.csv``        932d99afe44038ad 932d99afe44038ad identical
``nulling_engine_func_slow.sdc``     c3706fdb72fa4f34 a6c887086c622455 changed
``nulling_engine_func_typical.sdc``  81d5af033bc5039c 4652abbd138b8f54 changed
``nulling_engine_func_fast.sdc``     aceab469fefeca4f 958f427c93925519 changed
``nulling_engine_shift_slow.sdc``    0036c79c4659b950 6b1aecc81cbfb218 changed
``nulling_engine_shift_typical.sdc`` e768ba594e8f8db1 5936a3536181e268 changed
``nulling_engine_shift_fast.sdc``    338fb2f5b08a29bf ddce7260f3dedc68 changed
``nulling_engine_slow.lib``          b9ea5903757a1836 d5eaeff330dfb613 changed
``nulling_engine_typical.lib``       3862478d2c8b481f a08d6befd035e8a5 changed
``nulling_engine_fast.lib``          2fa4406a8fc23912 7b3538b485a4efb4 changed
``nulling_engine.v``                 4e0814a4f8a7a871 0c88dd7e2b426f05 changed
``nulling_engine.spef``              382edff46aa5cbe7 2b524350426f13c7 changed
``nulling_engine.gds``               332edfc02e3e516f b4eb2ecb2835c2bb changed
==================================== ================ ================ =========

The SDC files change because their port delays are now counted from the
reference register's late and early arrival (section 2.3), not because of
the ECO. Each keeps the budgets, exceptions and loads of release 1.1, and its
header names the reference register of release 1.2's layout, listed below
in ps.

===== ======= ========================================================= ====== ====== ======
Mode  Corner  Reference register                                        Early  Late   Mean
===== ======= ========================================================= ====== ====== ======
func  slow    ``u_capture_buffer.pilot_data_q[194]``                    229.07 265.88 247.5
func  typical ``u_boundary_pe.d_shift_6[4]``                            178.56 205.36 192.0
func  fast    ``u_boundary_pe.b_top_6[4]``                              151.46 174.75 163.1
shift slow    ``u_weight_history.word_valid[108]``                      230.53 269.26 249.9
shift typical ``u_factor_store.r_request_address[13]``                  179.17 207.32 193.2
shift fast    ``g_pe[0].u_internal_pe.c_r_im_4[27]``                    152.04 175.15 163.6
===== ======= ========================================================= ====== ====== ======

On release 1.2's layout the comparison of section 2.3 passes in every mode
and corner, with no port above the flow's slack (largest setup gain +0.00
ps, hold between -0.04 and -0.02 ps). The Liberty views differ from release
1.1's mainly at the strobe input: the setup time at ``beam_*`` grows from
-10.0 to 7.3 ps at the slow corner (-34.8 to -24.4 ps typical, -48.7 to
-40.0 ps fast), because ``beam_strobe`` now passes one more gate on its way to
the strobe register. The hold time at ``beam_*`` grows by 0.8 to 0.9 ps.
The netlist has 206,940 instances (206,936) with 139,829 fill, decap and tap
cells (139,827), and the SPEF has 75,223 nets (75,221). A chip that has taken
release 1.1 keeps its floorplan and pin assignment, and takes the new
netlist, SPEF, GDS, Liberty views and SDC files.

6.7 Changes in release 1.3
--------------------------

Release 1.3 is release 1.2's layout with the threshold flavour of 10,125
standard cells raised (plan, section 10.8). No cell was added, removed or
moved, no wire or via changed, and the clock tree's cells kept their
flavour. Its hand-off SPEF is the final DEF extracted as the sign-off
extracts it (section 2.3), and its Liberty views and SDC files are written
on that SPEF. ``make view-changes`` builds the views of releases 1.2 and 1.3
and compares them as in section 6.5. The result of record run R16 at
commit 9b22813 is given below.

==================================== ================ ================ =========
View                                 Release 1.2      Release 1.3      Result
==================================== ================ ================ =========
``nulling_engine.lef``               7e857258578a2173 7e857258578a2173 identical
``nulling_engine_pins.csv``          a4fb0eebbdcb1d91 a4fb0eebbdcb1d91 identical
``nulling_engine_macros.csv``        932d99afe44038ad 932d99afe44038ad identical
``nulling_engine_func_slow.sdc``     a6c887086c622455 5a058a276ad58098 changed
``nulling_engine_func_typical.sdc``  4652abbd138b8f54 4ff18d1db7099c75 changed
``nulling_engine_func_fast.sdc``     958f427c93925519 be47d3ca16c96f77 changed
``nulling_engine_shift_slow.sdc``    6b1aecc81cbfb218 faf1e93d756e2768 changed
``nulling_engine_shift_typical.sdc`` 5936a3536181e268 a46b1ae5860574b2 changed
``nulling_engine_shift_fast.sdc``    ddce7260f3dedc68 4d75eb777da0f9a5 changed
``nulling_engine_slow.lib``          d5eaeff330dfb613 36e160d848f85c0d changed
``nulling_engine_typical.lib``       a08d6befd035e8a5 f97def2151972d63 changed
``nulling_engine_fast.lib``          7b3538b485a4efb4 377ce80cecfcd48f changed
``nulling_engine.v``                 0c88dd7e2b426f05 d680fc0e0d16dea1 changed
``nulling_engine.spef``              2b524350426f13c7 451a209cc30e29ba changed
``nulling_engine.gds``               b984c436366ef220 e9c106d4c70970a3 changed
==================================== ================ ================ =========

The netlist keeps its 206,940 instances and changes only cell names. The
GDS differs in the cells' implant layers and uses 403 library cells (394).
The SDC files keep the budgets, exceptions and loads of release 1.2, and
count the port delays from the reference registers listed below, whose
arrivals are those of the sign-off's parasitics, in ps.

===== ======= ========================================================= ====== ======
Mode  Corner  Reference register                                        Early  Late
===== ======= ========================================================= ====== ======
func  slow    ``u_boundary_pe.inverse_9[18]``                           236.94 275.41
func  typical ``u_flush_unit.g_word[1].value[145]``                     189.30 221.01
func  fast    ``u_scheduler.g_row[2].rot_value[11]``                    166.26 191.70
shift slow    ``u_boundary_pe.s_exponent_12[6]``                        237.77 278.28
shift typical ``u_boundary_pe.forget_1[12]``                            189.52 222.41
shift fast    ``g_pe[0].u_internal_pe.s_xj_re_4[20]``                   166.17 191.90
===== ======= ========================================================= ====== ======

The comparison of section 2.3 passes in every mode and corner on release
1.3's views, with the hand-off SPEF equal to the reference extraction: the
largest setup gain is +0.00 ps and every hold difference lies between -0.03
and +0.00 ps. The Liberty views change for two reasons, the sign-off's
parasitics, which delay the clock by 8 to 16 ps more than the layout tool's
extraction, and the slower cells on the paths from the inputs and to the
outputs, which had slack to spare and were swapped. The main figures at the
slow corner are listed below in ps, release 1.2 first.

=============================== ============ ============
Figure at the slow corner       Release 1.2  Release 1.3
=============================== ============ ============
Clock insertion, early          216.0        225.4
Clock insertion, late           279.2        287.9
Setup at ``pilot_*``            62.0         129.0
Setup at ``cfg_*`` inputs       15.6         79.6
Setup at ``beam_*``             7.3          1.1
Hold at ``pilot_*``             157.4        166.3
``clk`` to ``weight_*``, late   430.9        472.5
``clk`` to ``cfg_*``, late      486.4        492.9
``clk`` to ``scan_out``, late   508.0        556.5
=============================== ============ ============

Every port still meets its budget in the sign-off's timing. A chip that has
taken release 1.2 keeps its floorplan and pin assignment, and takes the new
netlist, SPEF, GDS, Liberty views and SDC files. Its timing at the top must
be read again with the new Liberty views, because the input setup times and
output delays grow by up to 67 and 49 ps at the slow corner.

6.8 Changes in release 1.4
--------------------------

Release 1.4 is release 1.3's layout with 703 spare cells and 74 tie nets
added in its fill (section 7). No start cell was moved, resized or removed,
and no start wire changed. ``make view-changes`` builds the views of
releases 1.3 and 1.4 and compares them. The result of record run R20 at
commit 15dd977 is given below.

==================================== ================ ================ =========
View                                 Release 1.3      Release 1.4      Result
==================================== ================ ================ =========
``nulling_engine.lef``               7e857258578a2173 7e857258578a2173 identical
``nulling_engine_pins.csv``          a4fb0eebbdcb1d91 a4fb0eebbdcb1d91 identical
``nulling_engine_macros.csv``        932d99afe44038ad 932d99afe44038ad identical
``nulling_engine_func_slow.sdc``     5a058a276ad58098 5a058a276ad58098 identical
``nulling_engine_func_typical.sdc``  4ff18d1db7099c75 4ff18d1db7099c75 identical
``nulling_engine_func_fast.sdc``     be47d3ca16c96f77 be47d3ca16c96f77 identical
``nulling_engine_shift_slow.sdc``    faf1e93d756e2768 67332362a7990637 changed
``nulling_engine_shift_typical.sdc`` a46b1ae5860574b2 a46b1ae5860574b2 identical
``nulling_engine_shift_fast.sdc``    4d75eb777da0f9a5 4d75eb777da0f9a5 identical
``nulling_engine_slow.lib``          36e160d848f85c0d 8ab927165788fef3 changed
``nulling_engine_typical.lib``       f97def2151972d63 86c40d30ec60a90c changed
``nulling_engine_fast.lib``          377ce80cecfcd48f 88faa55f5e56589a changed
``nulling_engine.v``                 d680fc0e0d16dea1 fc25e569bd5fe523 changed
``nulling_engine.spef``              451a209cc30e29ba ad607ba35ea0087a changed
``nulling_engine.gds``               40bfcf9b6019ac24 124c44706003074e changed
``nulling_engine_spares.csv``        (none)           1fa7dc906707aed6 added
==================================== ================ ================ =========

The netlist gains the spare cells and tie nets, and the GDS their layout and
the fill put back around them. The SPEF gains the tie nets and the coupling
of their wires to their neighbours, which moves the arrivals of a few nets
by fractions of a ps. The Liberty views are written on that SPEF, and the
reference register's arrival of mode ``shift`` at the slow corner moved with
it, which changed that SDC's port delays. A chip that has taken release 1.3
keeps its floorplan, pin assignment and timing budgets, and takes the new
netlist, SPEF, GDS and Liberty views.

6.9 Changes in release 1.5
--------------------------

Release 1.5 is release 1.4's layout with 13 spare cells rewired into four
registers of the capture buffer and one scan enable moved onto the
``scan_en`` tree, in metal alone (section 7.3). No cell was added, moved,
resized or removed. ``make view-changes`` builds the views of releases 1.4
and 1.5 and compares them. The result of record run R35 at commit 7cab5f6 is
given below. Release run R42, in a fresh clone at commit a736da4, wrote
every view of both releases with the same checksums.

==================================== ================ ================ =========
View                                 Release 1.4      Release 1.5      Result
==================================== ================ ================ =========
``nulling_engine.lef``               7e857258578a2173 7e857258578a2173 identical
``nulling_engine_pins.csv``          a4fb0eebbdcb1d91 a4fb0eebbdcb1d91 identical
``nulling_engine_macros.csv``        932d99afe44038ad 932d99afe44038ad identical
``nulling_engine_func_slow.sdc``     5a058a276ad58098 26468e0b2d21c69f changed
``nulling_engine_func_typical.sdc``  4ff18d1db7099c75 fda0e80bbad1e4d3 changed
``nulling_engine_func_fast.sdc``     be47d3ca16c96f77 3b45acb459dfde97 changed
``nulling_engine_shift_slow.sdc``    d5806f89a1d41811 ecba52bbd94d5b59 changed
``nulling_engine_shift_typical.sdc`` c96af7192e72dddf c33b8485337b2c23 changed
``nulling_engine_shift_fast.sdc``    cd1216d63a6999dc ff701bc494be0ca2 changed
``nulling_engine_slow.lib``          8ab927165788fef3 ac777a649ed7d587 changed
``nulling_engine_typical.lib``       86c40d30ec60a90c 7978380bcfdc9dc4 changed
``nulling_engine_fast.lib``          88faa55f5e56589a 107eb075817eaf46 changed
``nulling_engine.v``                 fc25e569bd5fe523 d1ceee8ca77fb0e2 changed
``nulling_engine.spef``              ad607ba35ea0087a dd859cd6f732bdb4 changed
``nulling_engine.gds``               a670595c6fac5f7e 2073c6cae288ac1f changed
``nulling_engine_spares.csv``        d74953a73fcb1673 ba00d67b8827fdb7 changed
==================================== ================ ================ =========

The LEF, the pin order and the macro placement are identical. The netlist
holds the new connections and the SPEF the 36 changed nets and their
coupling. The GDS changes on M2 to M6 and V1 to V5 only (section 7.3). The
Liberty views are written on the new SPEF. Each standalone SDC resolves its
port budgets against the register nearest the mean clock arrival on its own
layout, so the files of the two releases differ. In ``func`` at SS the
reference is ``u_factor_store.g_dbank[1].station[33]`` in release 1.5 and
``u_boundary_pe.inverse_9[18]`` in release 1.4, and the port delays differ by
about 1.2 ps. The shift files of both releases give ``scan_en`` its budget
(section 2.2). The hand-off SDC passes the comparison of section 2.3 in
every mode and corner. The spare table marks each spare as used or unused
with the signal nets on its pins. A chip that has taken release 1.4 keeps
its floorplan, pin assignment and timing budgets, takes the new netlist,
SPEF, Liberty and SDC views, and remakes the ten masks of section 7.3.

7. Spare cells
==============

7.1 Clusters
------------

From release 1.4 the block holds 37 clusters of 19 unused cells, 703 cells in
all, placed in the free sites of the routed layout so that a later fix can
be made in metal alone. Every register and clock gate lies within 30 um
(Manhattan, from its origin to the centre of a cluster) of a complete
cluster. The mix of one cluster is listed below.

===================================== ======= ======================================
Cell                                  Count   Inputs tied
===================================== ======= ======================================
SDFHx1, RVT                           2       low (CLK, D, SE, SI)
SDFHx1, LVT                           1       low (CLK, D, SE, SI)
INVx1, RVT                            2       low
INVx1, LVT                            1       low
BUFx4f, RVT                           1       low
AND2x2, RVT and LVT                   1 + 1   high
NAND2x1, RVT                          1       high
NOR2x1, OR2x2, OR3x1, RVT             1 each  low
XOR2x1, RVT                           1       low
AO21x1, AO22x1, OA211x2, RVT          1 each  high
TIEHIx1, TIELOx1, RVT                 1 each  none (drive the cluster's tie nets)
===================================== ======= ======================================

The hand-off table ``nulling_engine_spares.csv`` lists every spare cell with
its instance name (``spare_CCC_KIND_N``), cluster, kind, master, flavour,
origin, orientation and the tie net on each input, and marks each spare as
used or unused with the signal nets on its pins. A spare is used when an
input is off its tie net or its output drives a net with loads. The tie
nets are ``spare_CCC_lo`` and ``spare_CCC_hi``. Outputs of unused spares
are left open. The table is generated by ``scripts/spare_table.py`` from
the final DEF.

7.2 Metal-only fixes
--------------------

A fix made in metal alone may change the wires and vias on M2 to M7 and V1
to V7, and M1 only where a V1 via lands on a cell pin. It must keep every
base layer (wells, implants, diffusion, gate, local interconnect and V0),
every cell's place and master, the power grid (M1 and M2 rails, M5 to M9
straps), the clock tree's cells and the pins of the block. A spare gate is taken into use by
removing its tie wires and vias and routing its pins to the nets of the
fix. The flavour of a spare cannot change, so a fix on the processing
elements' paths, which have little setup slack, should use the LVT cells of
the nearest cluster.

A spare register is on no scan chain and off the clock tree, with CLK, SE
and SI tied low. To use it, its CLK pin is cut from the low tie net and
joined to the nearest ungated leaf net of the clock tree
(``clknet_leaf_*``). The leaf's load grows by the pin's 0.45 fF and the new
wire, and the leaf's arrival is timed again. SE stays low unless the
register is to join a chain. The register has no reset, so a fix that
needs one uses the cluster's AND2 on D.

7.3 Fix of release 1.5
----------------------

Release 1.5 takes 13 spares of clusters 027 and 030 into use for the fix of
the capture buffer's clears (specification, section 15). The spare table
marks them as used, with the signal nets on their pins, and clusters 027
and 030 are no longer complete. The 493 registers and clock gates whose
nearest complete cluster is now beyond 30 um (at most 37.23 um) are listed
in ``flow/spare_far_1.5.tsv``. ``make spare-reach`` gives, for every
register of the capture buffer, the distance to the nearest unused spare of
each kind.

The same change moves the scan enable of
``g_pe[0].u_internal_pe.s_xj_re_3[30]``, which release 1.0's layout had left
on the ``scan_en`` port net, to the tree net ``net161`` of its neighbours, so
that the port drives its buffer tree alone and the pin meets hold in mode
``shift`` (section 5). The wire of ``scan_en`` keeps its M7 trunk and loses
the branch to that pin below the M6-M7 via at (203.536, 104.464), where
0.2 um of M6 is left (``flow/metal_eco_trim.tsv``).

The fix changes only metal and via layers. ``make mask-changes`` compares
the final GDS with release 1.4's layer by layer and fails on any layer
outside the plan's list. A chip that has taken release 1.4 remakes the ten
masks below and keeps every other.

============ ======= ==========================================
Layer        GDS     Change
============ ======= ==========================================
M2           20/0    wires of the 36 changed nets
V1           21/0    vias onto the pins of the changed nets
M3           30/0    wires
V2           25/0    vias
M4           40/0    wires
V3           35/0    vias
M5           50/0    wires
V4           45/0    vias
M6           60/0    wires
V5           55/0    vias
============ ======= ==========================================

8. 1.25 GHz grade (release 2.0)
===============================

8.1 What the chip sees
----------------------

Release 2.0 is the same block for a chip clocked at 1.25 GHz. It has the
outline, pins, pin order, macro placement and LEF of release 1.5, so it
drops into the same floorplan and pin assignment, and the same RTL, so the
function, registers, cycle counts and scan chains are those of release 1.5.
The chip sees the differences listed below.

============================== ==================================== ====================================
Item                           Release 1.5 (1.1 GHz)                Release 2.0 (1.25 GHz)
============================== ==================================== ====================================
Functional period              909 ps                               800 ps
Port budgets                   pilot 364, weight 455, configuration same in ps, so the block keeps 109 ps
                               and strobe 409 ps                    less of each port path
SRAM estimates for power and   2.5 mW for each 64x256, 1.2 mW for   2.85 mW and 1.37 mW
IR drop                        each 128x64
Power on the workload          159.5 mW (estimate)                  181.08 mW (estimate)
Static IR drop                 1.61%                                1.88%
Clock insertion, routed, SS    307.8 ps, skew 50.8 ps               308.7 ps, skew 39.9 ps
Minimum period in the slow     see section 6.3                      796.7 ps
Liberty view
Standard-cell leakage, SS      786.6 uW                             942.3 uW
SLVT cells                     4.4%                                 6.6%
Spare cells                    703 in 37 clusters, 13 used by the   855 in 45 clusters, none used
                               release 1.5 fix
Netlist, SPEF, Liberty, SDC,   release 1.5's                        the grade's own, from its own
GDS                                                                 layout
============================== ==================================== ====================================

A chip built for release 1.5 keeps its floorplan, pin assignment, power
connection and block budgets in ps. It takes release 2.0's netlist, SPEF,
Liberty, SDC and GDS views whole, since every cell inside the block was
placed and routed again. A metal-only fix written for release 1.5's spare
cells does not apply to release 2.0, whose clusters stand elsewhere and are
listed in its own spare table. The Liberty views are written on the
sign-off's extraction of the final layout, as from release 1.3 on, and must
be read again by the chip like release 1.5's (section 6.7).

8.2 Views against release 1.5
-----------------------------

``make RELEASE=2.0 view-changes`` builds the views of both releases and
compares them. The result of record run R37 (a fresh clone at commit
7cab5f6) is given below.

==================================== ================ ================ =========
View                                 Release 1.5      Release 2.0      Result
==================================== ================ ================ =========
``nulling_engine.lef``               7e857258578a2173 7e857258578a2173 identical
``nulling_engine_pins.csv``          a4fb0eebbdcb1d91 a4fb0eebbdcb1d91 identical
``nulling_engine_macros.csv``        932d99afe44038ad 932d99afe44038ad identical
``nulling_engine_func_slow.sdc``     26468e0b2d21c69f 107f97dc480011ee changed
``nulling_engine_func_typical.sdc``  fda0e80bbad1e4d3 2fe1b694603e174e changed
``nulling_engine_func_fast.sdc``     3b45acb459dfde97 f68cef2270adf161 changed
``nulling_engine_shift_slow.sdc``    ecba52bbd94d5b59 19f8678c0d4a564a changed
``nulling_engine_shift_typical.sdc`` c33b8485337b2c23 c4e6a6bf45f77b54 changed
``nulling_engine_shift_fast.sdc``    ff701bc494be0ca2 f28fcc0540098a36 changed
``nulling_engine_slow.lib``          ac777a649ed7d587 41cb1526d4677383 changed
``nulling_engine_typical.lib``       7978380bcfdc9dc4 d7f5e542328a190d changed
``nulling_engine_fast.lib``          107eb075817eaf46 ef75e30f01cdcfad changed
``nulling_engine.v``                 d1ceee8ca77fb0e2 a20237f23cf1bee7 changed
``nulling_engine.spef``              dd859cd6f732bdb4 457d902a425d53b9 changed
``nulling_engine.gds``               2073c6cae288ac1f 8b2e269a6c1dcd02 changed
``nulling_engine_spares.csv``        ba00d67b8827fdb7 d239741f2988ee09 changed
==================================== ================ ================ =========

The LEF, the pin order and the macro placement are identical, because the
grade's floorplan takes the core size and every pin from release 1.5's
final layout and places the macros by the same script. The LEF holds the
outline, the pins and whole-layer obstructions, so the new routing inside
does not show in it. The three functional SDC files are written from the
grade's own constraints and name its 800 ps period, which the read-back of
section 6.2 holds to the grade's limits. The SDC files handed off with
release 2.0 before run R37 named 909 ps and must be replaced by the six
above. Each resolves its port budgets against the grade's own reference
register (section 2.3), and the hand-off SDC passes the comparison of
section 2.3 in every mode and corner.

9. Compact outline (release 3.0)
================================

9.1 What the chip sees
----------------------

Release 3.0 is release 1.5's block on a smaller die, for a chip that needs
less area. It has the RTL of release 1.5, so the function, registers, cycle
counts and scan chains are those of release 1.5, and the same ports, on the
same edges and layers and in the same order along each edge. It was placed
and routed anew, so the chip sees the differences listed below.

=============================== ==================================== ====================================
Item                            Release 1.5                          Release 3.0
=============================== ==================================== ====================================
Die                             423.954 x 144.180 um (61,126 um2)    378.540 x 129.060 um (48,854 um2)
Core and margin                 419.634 x 139.860 um, 2.16 um        374.220 x 124.740 um, 2.16 um
Pin positions                   section 2.1                          section 9.2
Macro positions                 section 6.4                          section 9.3, same masters and
                                                                     orientations
LEF                             outline, pins and obstructions of    the new outline, pin positions and
                                release 1.5                          obstructions
M9 supply straps                19 of VDD and 20 of VSS at 21.6 um   17 of VDD and 18 of VSS at 21.6 um
Power density over the die      2.61 W/mm2 at 159.5 mW on the        3.27 W/mm2 at the same power
                                workload (estimate)                  (estimate)
Static IR drop                  1.61%                                1.40% (record runs R30 and R36)
Clock insertion, routed, SS     307.8 ps, skew 50.8 ps               289.0 ps, skew 30.9 ps
Spare cells                     703 in 37 clusters, 13 used by the   836 in 44 clusters,
                                release 1.5 fix                      none used
Netlist, SPEF, Liberty, SDC,    release 1.5's                        the release's own, from its own
GDS                                                                  layout
=============================== ==================================== ====================================

The clock pin stays at the southwest corner beside the clock generator, and
the port budgets, the period, the modes and the constraints by mode are
those of sections 2.2, 2.3 and 3. The SDC files of each mode and corner
resolve their port budgets against the release's own reference register
(section 2.3).

A chip built for release 1.5 must change its floorplan to take release 3.0.
The die loses 45.414 um of length and 15.120 um of height, and every signal
pin moves along its edge, so the FFT's outputs on the west edge, the
precoder's channel on the east edge and the routes to the south and north
pins must follow the new pin table. The bit order of every bus stays that of
release 1.5. The chip's grid connects to M9 straps at the same pitch, two
fewer of each rail (counted on the routed 3.0-flow layout). The power per
unit area rises by about a quarter, and the block's 3% of IR drop is counted
from its own M9 pins as in section 4, so the chip's grid must leave the
block that share at the higher current density. The chip's clock tree to the
FFT and the precoder must be balanced again to the new insertion, because
the port budgets count from the clock at the block's registers.

9.2 Pins
--------

The pins of the compact floorplan are listed below in the order of section
2.1, with release 1.5's positions beside them. They were placed by the
floorplan stage of 3.0-flow on the floorplan of trial 5 (specification,
section 17.5), which fixes them, and every later stage keeps them. Positions
are the centres of the pin shapes along the edge, as in section 2.1, and
were read from the routed 3.0-flow layout.

===== ======================== ===== ===== ================== ================== =========
Edge  Pins                     Layer Count Release 1.5 (um)   Release 3.0 (um)   Order
===== ======================== ===== ===== ================== ================== =========
West  rst_n                    M4    1     3.852              3.852              1
West  clk                      M4    1     3.948              3.948              2
West  pilot_valid              M4    1     60.204             52.044             3
West  pilot_subband[0] to [4]  M4    5     60.300 to 60.684   52.140 to 52.524   4 to 8
West  pilot_data[0] to [255]   M4    256   60.780 to 85.260   52.620 to 77.100   9 to 264
South cfg_in_valid             M5    1     222.252            187.596            1
South cfg_in_ready             M5    1     222.348            187.692            2
South cfg_in_data[0] to [31]   M5    32    222.444 to 225.420 187.788 to 190.764 3 to 34
South cfg_out_valid            M5    1     225.516            190.860            35
South cfg_out_ready            M5    1     225.612            190.956            36
South cfg_out_data[0] to [31]  M5    32    225.708 to 228.684 191.052 to 194.028 37 to 68
South beam_strobe              M5    1     376.524            331.068            69
South beam_index[0] to [2]     M5    3     376.620 to 376.812 331.164 to 331.356 70 to 72
East  weight_valid             M4    1     52.140             53.436             1
East  weight_beam[0] to [2]    M4    3     52.236 to 52.428   53.532 to 53.724   2 to 4
East  weight_subband[0] to [4] M4    5     52.524 to 52.908   53.820 to 54.204   5 to 9
East  weight_data[0] to [223]  M4    224   53.004 to 74.412   54.300 to 75.708   10 to 233
North scan_in[0]               M5    1     3.180              3.084              1
North scan_out[0]              M5    1     53.580             48.060             2
North scan_in[1]               M5    1     55.692             49.932             3
North scan_out[1]              M5    1     105.228            94.092             4
North scan_in[2]               M5    1     108.108            96.684             5
North scan_out[2]              M5    1     154.668            138.204            6
North scan_in[3]               M5    1     160.524            143.388            7
North scan_en                  M5    1     204.492            182.604            8
North scan_out[3]              M5    1     210.732            188.172            9
North scan_out[4]              M5    1     213.036            190.236            10
North scan_in[4]               M5    1     213.132            190.332            11
North scan_out[5]              M5    1     265.452            236.988            12
North scan_in[5]               M5    1     265.548            237.084            13
North scan_out[6]              M5    1     317.964            283.788            14
North scan_in[6]               M5    1     318.060            283.884            15
North scan_in[7]               M5    1     370.380            330.540            16
North scan_out[7]              M5    1     371.052            331.164            17
===== ======================== ===== ===== ================== ================== =========

The buses are packed 0.096 um apart. The pilot pins are centred on the
core's middle, the weight pins between the history rows, the configuration
pins between the capture and factor spans, and the beam pins below the
history channel. The scan pins keep release 1.5's share of the north edge,
so the pins of chain k stand above the k-th eighth of the block.

9.3 Macro placement
-------------------

The 21 macros of the compact floorplan are placed as listed below, with the
lower left corner of each bounding box in um from the die origin. Masters
and orientations are those of release 1.5 (section 6.4). Each macro stands
less than 48 nm west of its column's nominal place, so that its pin column
lies midway between two M5 tracks (specification, section 17.3).

==== ================== ======= ====== ===========
Name Master             x       y      Orientation
==== ================== ======= ====== ===========
C0   fakeram7_64x256    4.292   2.160  MY
C1   fakeram7_64x256    4.292   80.088 R180
C2   fakeram7_64x256    56.466  2.160  R0
C3   fakeram7_64x256    56.466  80.088 MX
C4   fakeram7_64x256    94.004  2.160  MY
C5   fakeram7_64x256    94.004  80.088 R180
C6   fakeram7_64x256    146.178 2.160  R0
C7   fakeram7_64x256    146.178 80.088 MX
D0   fakeregfile_128x64 235.096 2.160  MY
D1   fakeregfile_128x64 253.176 2.160  R0
H0   fakeram7_64x256    295.748 2.160  MY
H1   fakeram7_64x256    295.748 80.088 R180
H2   fakeram7_64x256    343.074 2.160  R0
H3   fakeram7_64x256    343.074 80.088 MX
R0   fakeregfile_128x64 202.120 93.288 R180
R1   fakeregfile_128x64 220.200 93.288 MX
R2   fakeregfile_128x64 235.096 93.288 R180
R3   fakeregfile_128x64 253.176 93.288 MX
R4   fakeregfile_128x64 202.120 2.160  MY
R5   fakeregfile_128x64 220.200 2.160  R0
R6   fakeregfile_128x64 268.072 93.288 R180
==== ================== ======= ====== ===========

9.4 Views against release 1.5
-----------------------------

``make RELEASE=3.0 view-changes`` builds the views of both releases and
compares them. The pin table must hold the same pins on the same edges in
the same order, and the positions are free. The LEF comparison
(``scripts/lef_changes.py``) fails when a port, its direction, its layer or
its edge differs, or on a line that it cannot parse, and it reports the
size, the shift of the pins on each edge and the obstructions. Both checks
were seen failing on release 1.5's views with a pin changed, swapped or
removed. The netlist, SPEF, Liberty, SDC and GDS differ by design. The
record runs R30 and R36 gave::

    PASS pin order of nulling_engine_pins.csv: 586 pins compared, same direction, edge and order
    PASS 588 ports in both, with the same direction, layer and edge

The LEF comparison of R30 and R36 reports the new size (378.540 x 129.060 um
against 423.954 x 144.180 um), 262 of the 264 west pins moved (``clk`` and
``rst_n`` keep their places) by at most 8.16 um, every east pin by at most
1.30 um, and the south and north pins by at most 45.46 and 39.89 um. The
M9 supply pins are 17 of VDD and 18 of VSS, and the one obstruction a layer
covers the new outline. No other statement differs.
