=======================
Nulling engine bus plan
=======================

1. Buses
========

Four buses run across a large part of the block: the pilot write bus from the
west pins into the capture channels, the capture read bus from the capture
SRAMs to the scheduler, the crossbar between the scheduler, the processing
elements and the nine factor banks, and the weight bus from the flush unit
through the history to the east pins. Their widths and lengths for the first
floorplan estimate (408 um by 136 um) are listed below. The length is the
wire path from the first register of the bus to its last register or pin,
with the climb along a channel to the farthest macro pin. Each exceeds a third
of the block (136 um).

================== ======================================= ============ =============
Bus                Width                                   Length       Share of 408
================== ======================================= ============ =============
Pilot write        256 data, 6 address, 8 bank enables     about 190 um 0.47
Capture read       256 data                                about 190 um 0.47
Crossbar           40 data each way (one 64-bit word with  about 150 um 0.37
                   20-bit I and Q, or a 40-bit d), 7
                   address and 1 enable, for each of 9
                   banks
Weight             224 data, 8 beam and subband, through   about 190 um 0.46
                   the history SRAMs to the east pins
================== ======================================= ============ =============

Every segment ends at a register or an SRAM pin. A segment runs east-west in
the spine on M4 and M6, and over the macro rows on M6 only, because M1 to M4
are blocked over the macros. It runs north-south in a channel on M3, M5 and M7.
M8 and M9 carry power only.

The last column of each segment table gives the worst setup slack of the paths
that run through the segment, at the slow corner with routed parasitics. No
routed run exists yet, so every entry reads "not yet routed". The column is
filled from the first routed run, which the runs table names.

2. Pilot write bus
==================

The pilot input registers sit right behind the west pins, where the 364 ps
input delay leaves them 545 ps of the cycle. The write station sits in the spine midway
between the two capture channels (x about 0.14 and 0.35), so that both are
reached within one cycle. Each bit has eight SRAM loads, four in each channel.
The segments are listed below.

==== ============================== ================================== =========== ============ ====================== ==============
Seg  From                           To                                 Length um   Layers       Station at the end     Worst slack
==== ============================== ================================== =========== ============ ====================== ==============
P1   West pins                      Pilot input registers, x 0 to 0.04 up to 16    M4           Input register         not yet routed
P2   Pilot input registers          Write station in the spine, x      about 90    M4, M6       Write station          not yet routed
                                    about 0.25
P3   Write station                  wd_in pins of C0 to C7 in the two  45 + 47     M4, M6, then SRAM (50 ps setup,     not yet routed
                                    capture channels                               M3, M5       estimate)
==== ============================== ================================== =========== ============ ====================== ==============

3. Capture read bus
===================

The bus carries one snapshot from the SRAM that holds it to the scheduler,
LAT_CAPTURE (4) cycles after the scheduler's request: request station, SRAM,
select register and read station. Segment C1 starts at the SRAM clock, so it
has 218 ps of access (estimate) before the wire. The segments are listed below.

==== ============================== ================================== =========== ============ ====================== ==============
Seg  From                           To                                 Length um   Layers       Station at the end     Worst slack
==== ============================== ================================== =========== ============ ====================== ==============
C1   rd_out pins of C0 to C7        Select register in the spine at    47 + 85     M3, M5, then Select register        not yet routed
                                    the eastern channel, x about 0.35              M4, M6
C2   Select register                Read station, x about 0.45         about 40    M4, M6       Read station           not yet routed
C3   Read station                   Snapshot register in the           up to 40    M4, M6       Snapshot register      not yet routed
                                    scheduler, x 0.45 to 0.55
==== ============================== ================================== =========== ============ ====================== ==============

4. Crossbar
===========

Every bank has the same stations, near or far, which fixes the factor
read-modify-write at 8 cycles (Nulling engine specification, section 13.2). The
request and write stations sit beside each bank in its channel, and the read
station at the bank's read pins. Only segments X1, X4 and X5 are long. The
segments of one bank are listed below. Banks R0 to R6 and D0, D1 have the same
segments.

==== ============================== ================================== =========== ============ ====================== ==============
Seg  From                           To                                 Length um   Layers       Station at the end     Worst slack
==== ============================== ================================== =========== ============ ====================== ==============
X1   Request registers in the       Request station beside each bank   up to 130   M4, M6, then Request station        not yet routed
     scheduler, x about 0.5                                                        M3, M5
X2   Request station                raddr_in pins of the bank          up to 10    M3, M4       SRAM (50 ps setup,     not yet routed
                                                                                                estimate)
X3   rdata_out pins of the bank     Read station beside the bank       up to 10    M3, M4       Read station           not yet routed
X4   Read station                   Operand register of the PE in the  up to 100   M3, M5, then PE operand register    not yet routed
                                    spine                                          M4, M6
X5   Result register of the PE      Write station beside each bank     up to 100   M4, M6, then Write station          not yet routed
                                                                                   M3, M5
X6   Write station                  waddr_in and wdata_in pins of the  up to 10    M3, M4       SRAM (50 ps setup,     not yet routed
                                    bank                                                        estimate)
==== ============================== ================================== =========== ============ ====================== ==============

5. Weight bus
=============

The history write station holds the flush unit's word until a bank is free
(at most two cycles). Segment H3 ends at the weight output registers, which
also zero a word whose valid bit is not set. The restore path of 3 cycles
leaves no room for a further station on it. The segments are listed below.

==== ============================== ================================== =========== ============ ====================== ==============
Seg  From                           To                                 Length um   Layers       Station at the end     Worst slack
==== ============================== ================================== =========== ============ ====================== ==============
H1   Word register of the flush     History write station, x about     up to 20    M4, M6       Write station          not yet routed
     unit, x 0.75 to 0.80           0.80
H2   History write station          wd_in pins of H0 to H3 in the      40 + 47     M4, M6, then SRAM (50 ps setup,     not yet routed
                                    history channel                                M3, M5       estimate)
H3   rd_out pins of H0 to H3        Weight output registers at the     50 + 47     M3, M5, then Output register        not yet routed
                                    east edge                                      M4, M6
H4   Weight output registers        East pins                          up to 5     M4           Port (455 ps output    not yet routed
                                                                                                budget)
==== ============================== ================================== =========== ============ ====================== ==============

6. Routing tracks
=================

The track counts below are estimates from the layer pitches (M3 36 nm, M4 and
M5 48 nm, M6 and M7 64 nm) less the power straps, for the channel widths of the
current floorplan settings. Tracks that the cells in a channel use for their
own wiring are not subtracted. The global router's congestion report of the
first placed run replaces them.

=== ============================== ================================== ======================== =====
Id  Crossing                       Wires                              Tracks                   Use
=== ============================== ================================== ======================== =====
T1  Capture channel half, 16.2 um  256 write, 2 x 256 read, 10        M3 450, M5 310, M7 250:  77%
    wide, at the spine             control: 778                       about 1,010
T2  T1 with the two banks of the   256 write, 256 read, 10 control:   about 1,010              52%
    half combined in the channel   522
T3  Spine at x 0.30, 42.4 um tall, 256 pilot write, 256 capture read, M4 880, M6 570: about    39%
    east-west                      60 control: 572                    1,450
T4  T3 with the capture read       256 pilot write, up to 1,024 read, about 1,450              92%
    multiplexer gathered at its    60 control: 1,340
    register
T5  History channel half, 14.0 um  224 write, 2 x 224 read, 10        M3 390, M5 270, M7 220:  78%
    wide, at the spine             control: 682                       about 880
T6  Spine at the east end,         4 x 224 read, 16 control: 912      about 1,450              63%
    east-west
T7  Factor channel half, 9.7 um    2 banks x (40 read, 40 write, 16   M3 270, M5 180, M7 150:  32%
    wide                           address and enable): 192           about 600
=== ============================== ================================== ======================== =====

Two crossings are at risk. A capture or history channel half carries the
read data of both banks that face it, which fills about three quarters of its
tracks before any local wiring. The capture read multiplexer in the RTL is one
8-to-1 selection in front of the select register, and if the placer gathers it
there, up to 1,024 read wires cross the spine of the capture region. Combining
the banks of each channel half inside the channel keeps both crossings near
half full. The placement must show that, or the multiplexer is split by
channel in the RTL.
