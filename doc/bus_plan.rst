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

The last column of each segment table gives the worst slack of the paths
from the registers, pins or ports at the start of the segment to those at its
end, in ps. The first figure is the setup slack at the slow corner and the
second the hold slack at the fast corner, both with the extracted parasitics of
the final layout of run R2. A crossbar entry is the worst of the nine banks.
The figures are reported and not judged here, because the sign-off judges
slack. Section 7 gives the routed length and layers of each segment.

2. Pilot write bus
==================

The pilot input registers sit right behind the west pins, where the 364 ps
input delay leaves them 545 ps of the cycle. The write station sits in the spine midway
between the two capture channels (x about 0.14 and 0.35), so that both are
reached within one cycle. Each bit has eight SRAM loads, four in each channel.
The segments are listed below.

==== ============================== ================================== =========== ============ ====================== ===============
Seg  From                           To                                 Length um   Layers       Station at the end     Slack ps, R2
==== ============================== ================================== =========== ============ ====================== ===============
P1   West pins                      Pilot input registers, x 0 to 0.04 up to 16    M4           Input register         +138.4 / +18.7
P2   Pilot input registers          Write station in the spine, x      about 90    M4, M6       Write station          +192.9 / +19.2
                                    about 0.25
P3   Write station                  wd_in pins of C0 to C7 in the two  45 + 47     M4, M6, then SRAM (50 ps setup,     +179.5 / +21.4
                                    capture channels                               M3, M5       estimate)
==== ============================== ================================== =========== ============ ====================== ===============

3. Capture read bus
===================

The bus carries one snapshot from the SRAM that holds it to the scheduler,
LAT_CAPTURE (4) cycles after the scheduler's request: request station, SRAM,
select register and read station. Segment C1 starts at the SRAM clock, so it
has 218 ps of access (estimate) before the wire. The segments are listed below.

==== ============================== ================================== =========== ============ ====================== ===============
Seg  From                           To                                 Length um   Layers       Station at the end     Slack ps, R2
==== ============================== ================================== =========== ============ ====================== ===============
C1   rd_out pins of C0 to C7        Select register in the spine at    47 + 85     M3, M5, then Select register        +365.7 / +202.5
                                    the eastern channel, x about 0.35              M4, M6
C2   Select register                Read station, x about 0.45         about 40    M4, M6       Read station           +624.6 / +32.3
C3   Read station                   Snapshot register in the           up to 40    M4, M6       Snapshot register      +657.5 / +20.7
                                    scheduler, x 0.45 to 0.55
==== ============================== ================================== =========== ============ ====================== ===============

4. Crossbar
===========

Every bank has the same stations, near or far, which fixes the factor
read-modify-write at 8 cycles (Nulling engine specification, section 13.2). The
request and write stations sit beside each bank in its channel, and the read
station at the bank's read pins. Only segments X1, X4 and X5 are long. The
segments of one bank are listed below. Banks R0 to R6 and D0, D1 have the same
segments.

==== ============================== ================================== =========== ============ ====================== ===============
Seg  From                           To                                 Length um   Layers       Station at the end     Slack ps, R2
==== ============================== ================================== =========== ============ ====================== ===============
X1   Request registers in the       Request station beside each bank   up to 130   M4, M6, then Request station        +291.3 / +52.0
     scheduler, x about 0.5                                                        M3, M5
X2   Request station                raddr_in pins of the bank          up to 10    M3, M4       SRAM (50 ps setup,     +485.6 / +18.1
                                                                                                estimate)
X3   rdata_out pins of the bank     Read station beside the bank       up to 10    M3, M4       Read station           +568.2 / +158.1
X4   Read station                   Operand register of the PE in the  up to 100   M3, M5, then PE operand register    +347.4 / +22.6
                                    spine                                          M4, M6
X5   Result register of the PE      Write station beside each bank     up to 100   M4, M6, then Write station          +440.9 / +39.8
                                                                                   M3, M5
X6   Write station                  waddr_in and wdata_in pins of the  up to 10    M3, M4       SRAM (50 ps setup,     +433.9 / +16.3
                                    bank                                                        estimate)
==== ============================== ================================== =========== ============ ====================== ===============

5. Weight bus
=============

The history write station holds the flush unit's word until a bank is free
(at most two cycles). Segment H3 ends at the weight output registers, which
also zero a word whose valid bit is not set. The restore path of 3 cycles
leaves no room for a further station on it. The segments are listed below.

==== ============================== ================================== =========== ============ ====================== ===============
Seg  From                           To                                 Length um   Layers       Station at the end     Slack ps, R2
==== ============================== ================================== =========== ============ ====================== ===============
H1   Word register of the flush     History write station, x about     up to 20    M4, M6       Write station          +609.3 / +14.2
     unit, x 0.75 to 0.80           0.80
H2   History write station          wd_in pins of H0 to H3 in the      40 + 47     M4, M6, then SRAM (50 ps setup,     +497.9 / +20.9
                                    history channel                                M3, M5       estimate)
H3   rd_out pins of H0 to H3        Weight output registers at the     50 + 47     M3, M5, then Output register        +429.4 / +183.8
                                    east edge                                      M4, M6
H4   Weight output registers        East pins                          up to 5     M4           Port (455 ps output    +212.4 / +42.4
                                                                                                budget)
==== ============================== ================================== =========== ============ ====================== ===============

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

7. Routed segments
==================

The segments were measured on the final layout of run R2 (423.954 um by
144.180 um). The routed length is the distance in x plus y between the centre
of the group at the start of the segment and the centre of the group at its
end, where a group is the registers, macro pins or ports of that end. A
segment that reaches several macros is therefore measured to the centre of all
their pins, not to the farthest one. The layers are the shares of drawn wire
on the nets that lie between the start and the end of the segment. A net that
feeds several banks (X1, X5) is counted in full for each of them. The figures
are listed below, with the planned length beside them. A crossbar row gives
the range over the nine banks, and its layer shares are taken over the wire of
all nine.

==== ============ ============== ================ ======================================
Seg  Plan um      Routed um      Wire um          Layers with 10% or more of the wire
==== ============ ============== ================ ======================================
P1   up to 16     30.2           8,898            M2 40%, M4 36%, M6 16%
P2   about 90     11.8           4,522            M4 50%, M2 24%, M6 13%, M3 11%
P3   45 + 47      65.1           100,306          M6 44%, M7 17%, M4 14%, M5 13%
C1   47 + 85      31.6           200,286          M5 32%, M3 18%, M7 17%, M6 15%, M4 14%
C2   about 40     4.1            1,460            M2 45%, M4 31%, M3 23%
C3   up to 40     3.8            1,291            M2 47%, M3 28%, M4 22%
X1   up to 130    11.3 to 66.5   550 to 779       M5 36%, M3 23%, M6 17%, M4 12%
X2   up to 10     5.7 to 63.6    65 to 524        M5 25%, M3 21%, M7 19%, M4 13%, M2 13%
X3   up to 10     6.5 to 88.9    281 to 3,608     M5 48%, M7 20%, M6 17%, M3 10%
X4   up to 100    16.7 to 111.5  852 to 4,565     M4 32%, M6 20%, M5 19%, M3 14%
X5   up to 100    23.1 to 99.2   1,265 to 5,062   M5 31%, M6 22%, M4 17%, M7 15%, M3 12%
X6   up to 10     3.3 to 25.9    330 to 1,500     M3 32%, M2 21%, M4 19%, M6 16%, M5 12%
H1   up to 20     1.6            886              M2 44%, M3 40%, M4 13%
H2   40 + 47      12.6           29,274           M7 38%, M5 23%, M4 13%, M6 13%
H3   50 + 47      38.8           73,335           M5 34%, M3 26%, M7 20%, M4 10%
H4   up to 5      13.6           3,659            M2 45%, M4 34%, M3 14%
==== ============ ============== ================ ======================================

The placer did not put every station where the plan puts it. The pilot write
station lies at x 27 to 50 um, beside the pilot input registers (x 19 to
30 um), and not midway between the capture channels. P2 is short as a result
and P3 carries the whole run to both channels. The select register lies at x
62 to 87 um rather than at the eastern capture channel, and the centres of the
read station and the snapshot register lie within 5 um of its centre. The
request and read stations of banks R4 and R5 were placed mostly in the spine
and not beside their banks in the south row (the read station of R4 at y 72 to
87 um, the bank at y 2 to 36 um). X2 and X3 of these two banks are 48 to 89 um
long where the plan allows 10 um, although their setup slack stays above
540 ps.

The router was given no layer rules for the bus nets, so the layer plan of
section 1 holds only in part. Short segments run mostly on M2 to M4, and M7
carries up to 43% of the wire of one bank's segment (X2 of R4).

The per-bank figures are written by the bus slack check of the flow (make
bus-slack). Hold slack was taken at the fast corner only, and setup slack at
the slow corner only. The 50 ps setup estimate of the SRAM pins in the segment
tables was not compared with the macro views.
