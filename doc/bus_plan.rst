=======================
Nulling engine bus plan
=======================

1. Buses
========

Four buses run across a large part of the block: the pilot write bus from the
west pins into the capture channels, the capture read bus from the capture
SRAMs to the scheduler, the crossbar between the scheduler, the processing
elements and the nine factor banks, and the weight bus from the flush unit
through the history to the east pins. Their widths and stations are listed
below.

================== ======================================= =========================================
Bus                Width                                   Stations
================== ======================================= =========================================
Pilot write        256 data, 6 address, 3 bank select and  Pilot input registers, write station
                   1 valid, decoded into the write and
                   chip enables of the 8 SRAMs
Capture read       256 data from each of the 8 SRAMs       Select register, read station
Crossbar           40 data each way (one 64-bit word with  Request, read and write station beside
                   20-bit I and Q, or a 40-bit d), 7       each bank
                   address and 1 enable, for each of 9
                   banks
Weight             224 data, 8 beam and subband, 1 valid,  History write station, weight output
                   through the history SRAMs to the east   registers
                   pins
================== ======================================= =========================================

The routed length of a path is followed along the drawn wire of each of its
nets, from the driving pin to the pin that the path enters. The length of a
bus is the sum over its segments of the median and of the longest of these
paths, as listed below for the final layout of run R7 (die 423.954 um by
144.180 um). The longest figure adds the longest path of each segment, which
may belong to different bits, so it is an upper bound. A crossbar row gives the
bank and direction with the longest median.

================ =========== ====== =======
Bus              Segments    Median Longest
================ =========== ====== =======
Pilot write bus  P1+P2+P3    170.6  825.5
Capture read bus C1+C2+C3    134.1  254.6
Crossbar         X3+X4 R5    165.6  201.2
Weight bus       H1+H2+H3+H4 174.1  304.3
================ =========== ====== =======

Every bus exceeds a third of the block (141 um) on its longest path. On the
median path the capture read bus (134.1 um) falls just short of it, since
the placer put its select register and read station beside the western
capture channel (section 3).
The longest figure of the pilot write bus comes from 16 control registers that
were placed far to the east (section 2), and its data bits follow the median.

Every segment ends at a register or an SRAM pin. The plan runs a segment
east-west in the spine on M4 and M6, north-south in a channel on M3, M5 and
M7, and over the macro rows on M6 only, because M1 to M4 are blocked over the
macros. M8 and M9 carry power only. The router was given no layer rules for the
bus nets, and the final layout of run R7 differs from the plan as follows:

- Every segment also uses some M2. The short segments (C2, C3, H1, H4) run
  mostly on M2 to M4.
- Over the macros, east-west wire stays on M6 as planned, and no wire on M1 to
  M4 lies more than 1 um inside a macro edge. North-south wire crosses the
  macros on M5 and M7 instead of keeping to the channels. It is 70% of the
  wire of C1 over the macros, 89% of H2 and 90% of H3.
- M7 carries 16% to 35% of the wire of the long segments (P3, C1, H2, H3).

The segment tables of sections 2 to 5 give, for each segment, the median and
longest routed path in um, the layers that hold 10% or more of the drawn wire
of its nets, the same for the part of that wire that lies over a macro, and
the worst slack in ps of the paths from the registers, pins or ports at its
start to those at its end. Setup slack is taken at the slow corner and hold
slack at the fast corner, each in a timing session with only that corner
loaded and the final extraction of the flow read for it. The figures are
reported and not judged here, because the sign-off judges slack on its own
extraction of the layout. For the block as a whole, the final extraction of
the flow gives +13.8 ps of setup slack and +12.2 ps of hold slack in run R7,
and the sign-off's extraction gives +19.7 ps and +11.7 ps.

2. Pilot write bus
==================

The pilot input registers sit right behind the west pins, where the 364 ps
input delay leaves them 545 ps of the cycle. The write station sits in the
spine midway between the two capture channels (x about 0.14 and 0.35), so that
both are reached within one cycle. Each bit has eight SRAM loads, four in each
channel. The segments are listed below.

==== ============================== ================================== ======================
Seg  From                           To                                 Station at the end
==== ============================== ================================== ======================
P1   West pins                      Pilot input registers, x 0 to 0.04 Input register
P2   Pilot input registers          Write station in the spine, x      Write station
                                    about 0.25
P3   Write station                  wd_in pins of C0 to C7 in the two  SRAM
                                    capture channels
==== ============================== ================================== ======================

The segments measured on the final layout of run R7 are listed below.

=== ========= ========== ============================== ====================== ============ ===========
Seg Median um Longest um Layers                         Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ============================== ====================== ============ ===========
P1  30.5      303.8      M2 38%, M4 36%, M6 16%         none                   +160.3       +32.3
P2  9.2       239.8      M4 46%, M2 24%, M6 15%, M3 12% none                   +185.5       +23.4
P3  130.9     281.9      M6 44%, M7 17%, M4 14%, M5 13% M6 85%                 +165.3       +17.6
=== ========= ========== ============================== ====================== ============ ===========

The placer did not put the registers where the plan puts them. The 256 data
registers of the pilot input lie at x 20 to 32 um, just east of 0.04 of the
core (19 um), but the valid and subband registers were placed at x 134 to
298 um, near the logic that reads them. The longest P1 path (303.8 um, to
``pilot_subband_q[3]``) runs to one of them. The data registers of the write
station lie at x 29 to 51 um, beside the input registers and not midway
between the channels. P2 is therefore short and P3 carries the whole run to
both channels. The address, bank and valid registers of the write station lie
at x 140 to 284 um, which gives P2 and P3 their longest paths. Every segment
keeps at least 160 ps of setup slack.

3. Capture read bus
===================

The bus carries one snapshot from the SRAM that holds it to the scheduler,
LAT_CAPTURE (4) cycles after the scheduler's request: request station, SRAM,
select register and read station. Segment C1 starts at the SRAM clock, so it
has 218 ps of access (estimate, 240 ps with the derate of the macro view)
before the wire. The segments are listed below.

==== ============================== ================================== ======================
Seg  From                           To                                 Station at the end
==== ============================== ================================== ======================
C1   rd_out pins of C0 to C7        Select register in the spine at    Select register
                                    the eastern channel, x about 0.35
C2   Select register                Read station, x about 0.45         Read station
C3   Read station                   Snapshot register in the           Snapshot register
                                    scheduler, x 0.45 to 0.55
==== ============================== ================================== ======================

The segments measured on the final layout of run R7 are listed below.

=== ========= ========== ====================================== ====================== ============ ===========
Seg Median um Longest um Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ====================================== ====================== ============ ===========
C1  126.9     218.9      M5 32%, M3 19%, M7 16%, M6 16%, M4 14% M5 52%, M6 30%, M7 18% +356.9       +209.0
C2  3.7       12.9       M2 46%, M4 27%, M3 24%                 none                   +663.8       +21.5
C3  3.5       22.8       M2 48%, M3 28%, M4 23%                 none                   +645.2       +25.3
=== ========= ========== ====================================== ====================== ============ ===========

The select register lies at x 61 to 89 um, at the western capture channel
(x 52 to 68 um) and not at the eastern one (x 142 to 158 um). The read station
(x 63 to 92 um) and the snapshot registers of the scheduler (x 69 to 114 um)
lie beside it, not at x 0.45 to 0.55 of the core. C1 therefore carries the read
data of the eastern banks about 80 um west, and C2 and C3 are short. C1 keeps
356.9 ps of setup slack.

4. Crossbar
===========

Every bank has the same stations, near or far, which fixes the factor
read-modify-write at 8 cycles (Nulling engine specification, section 13.2).
The request and write stations sit beside each bank in its channel, and the
read station at the bank's read pins. In the plan only segments X1, X4 and X5
are long. The segments of one bank are listed below. Banks R0 to R6 and D0, D1
have the same segments.

==== ============================== ================================== ======================
Seg  From                           To                                 Station at the end
==== ============================== ================================== ======================
X1   Request registers in the       Request station beside each bank   Request station
     scheduler, x about 0.5
X2   Request station                raddr_in pins of the bank          SRAM
X3   rdata_out pins of the bank     Read station beside the bank       Read station
X4   Read station                   Operand register of the PE in the  PE operand register
                                    spine
X5   Result register of the PE      Write station beside each bank     Write station
X6   Write station                  waddr_in and wdata_in pins of the  SRAM
                                    bank
==== ============================== ================================== ======================

The segments measured on the final layout of run R7 are listed below. Each
row gives the range over the nine banks, the layer shares of the wire of all
nine, and the bank with the worst slack.

=== ============= ============= ====================================== ====================== ============ ===========
Seg Median um     Longest um    Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ============= ============= ====================================== ====================== ============ ===========
X1  14.4 to 72.3  19.0 to 76.3  M5 29%, M3 27%, M6 17%, M4 13%         M6 67%, M5 32%         +285.6 (R0)  +52.1 (R0)
X2  7.9 to 67.0   10.0 to 69.5  M5 27%, M3 20%, M7 17%, M4 14%, M2 12% M6 66%, M5 25%         +542.3 (R4)  +19.8 (R3)
X3  6.7 to 91.9   11.4 to 98.5  M5 48%, M7 18%, M6 16%, M3 11%         M5 48%, M6 47%         +562.1 (R4)  +164.3 (D1)
X4  13.9 to 112.5 33.2 to 120.7 M4 32%, M5 20%, M6 19%, M3 13%         M6 87%, M5 13%         +308.1 (R5)  +31.9 (D1)
X5  29.6 to 101.0 37.0 to 107.6 M5 29%, M6 22%, M7 17%, M4 16%, M3 13% M6 99%                 +428.5 (R4)  +34.5 (D1)
X6  7.5 to 29.1   14.0 to 32.9  M3 34%, M2 23%, M4 18%, M6 15%         M6 100%                +500.4 (R6)  +18.4 (R4)
=== ============= ============= ====================================== ====================== ============ ===========

The longest routed path and the setup slack of the long segments of each bank
are listed below, with the centre of the bank's read pins in um.

==== ====== ====== ============= ============= ============== ============== =============
Bank Pins x Pins y X1            X2            X4             X5             X6
==== ====== ====== ============= ============= ============== ============== =============
D0   274.2  23.2   53.1 / +484.0 18.9 / +584.4 39.6 / +565.0  50.6 / +587.5  22.3 / +545.7
D1   284.0  23.2   54.9 / +483.1 41.9 / +552.4 33.2 / +590.0  37.0 / +582.9  21.4 / +517.3
R0   241.3  120.9  59.5 / +285.6 12.2 / +577.1 120.5 / +353.5 47.0 / +560.0  17.5 / +523.4
R1   251.1  120.9  56.2 / +302.0 10.0 / +584.3 111.3 / +376.9 52.0 / +557.5  14.0 / +526.9
R2   274.2  120.9  59.3 / +375.0 13.8 / +586.4 114.8 / +423.3 81.5 / +555.8  14.1 / +533.3
R3   284.0  120.9  61.5 / +347.7 12.9 / +588.5 105.7 / +408.7 87.7 / +545.8  15.5 / +516.8
R4   241.3  23.2   19.0 / +437.3 69.5 / +542.3 89.1 / +404.4  105.2 / +428.5 25.0 / +517.3
R5   251.1  23.2   61.1 / +397.0 66.3 / +556.2 115.7 / +308.1 107.6 / +433.4 30.0 / +514.8
R6   307.1  120.9  76.3 / +362.5 36.4 / +571.2 120.7 / +369.8 85.9 / +546.6  32.9 / +500.4
==== ====== ====== ============= ============= ============== ============== =============

The far banks are reached within the read-modify-write bound with one station
each way. Every bank has the request, read and write station of the plan and
no other register between the scheduler or the PE and its pins, and every
crossbar segment of every bank meets setup at the slow corner with at least
285 ps to spare (X1 of R0). The read-modify-write therefore stays at 8 cycles,
as the testbench measured on the RTL and both netlists of run R7. The longest
read, from bank R5 through its read station to the PE operand register (X3 and
X4), is 165.6 um of wire on the median bit and at most 201.2 um. The read
select registers of the factor store (``r_select_q3``), which pick the read
station that drives the operand register, belong to no segment. Their paths to
the operand register have +249.4 ps of setup slack, the least of the crossbar.

The request and read stations of banks R4 and R5 were placed in the spine and
not beside their banks in the south row (the read station of R4 at y 72 to
88 um, its read pins at y 23 um). The longest paths of X2 and X3 of these
banks are 66.3 to 98.5 um where the plan allows 10 um. X2 of R6 and D1 and X3
of R3, R6, D0 and D1 are 36.4 to 45.7 um long, and the other X2 and X3
segments 10.0 to 18.9 um. The setup slack of X2 and X3 stays above 542 ps in
every bank. The write station of R6 was placed beside R3 (43 of its 47
registers at x 278 to 281 um), so X6 of R6 crosses R3 on M6 and is up to
32.9 um long.

5. Weight bus
=============

The history write station holds the flush unit's word until a bank is free
(at most two cycles). Segment H3 ends at the weight output registers, which
also zero a word whose valid bit is not set. The restore path of 3 cycles
leaves no room for a further station on it. The segments are listed below.

==== ============================== ================================== ======================
Seg  From                           To                                 Station at the end
==== ============================== ================================== ======================
H1   Word register of the flush     History write station, x about     Write station
     unit, x 0.75 to 0.80           0.80
H2   History write station          wd_in pins of H0 to H3 in the      SRAM
                                    history channel
H3   rd_out pins of H0 to H3        Weight output registers at the     Output register
                                    east edge
H4   Weight output registers        East pins                          Port (455 ps output
                                                                       budget)
==== ============================== ================================== ======================

The segments measured on the final layout of run R7 are listed below.

=== ========= ========== ====================================== ====================== ============ ===========
Seg Median um Longest um Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ====================================== ====================== ============ ===========
H1  2.1       27.9       M2 45%, M3 40%, M4 13%                 none                   +642.6       +22.9
H2  59.2      101.7      M7 35%, M5 23%, M4 13%, M6 12%, M3 11% M7 54%, M5 35%, M6 11% +482.7       +19.7
H3  99.4      141.1      M5 35%, M3 27%, M7 18%                 M5 63%, M7 27%         +416.4       +188.8
H4  13.4      33.6       M2 43%, M4 35%, M3 14%                 none                   +204.9       +38.8
=== ========= ========== ====================================== ====================== ============ ===========

The history write station lies at x 368 to 399 um, at the history channel
(x 375 to 389 um), and the word register of the flush unit beside it, so H1 is
short. The weight output registers lie at x 390 to 420 um in the spine, up to
34 um from the east edge, and H4 is longer than the 5 um of the plan. H4 keeps
204.9 ps of setup slack within the output budget. The restore took 3 cycles in
the testbench on the RTL and both netlists of run R7.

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

These estimates were not measured again on the final layout. In run R7 the
global router left no gcell edge short of tracks. Its tightest area lies in
the history channel at the spine (x 381 to 383 um, y 58 to 60 um), at 108% of
what the detailed router can fill.

7. Measurement
==============

The figures of sections 1 to 5 and 8 are written by the bus slack check of the flow
(``make bus-slack``). It times setup at the slow corner and hold at the fast
corner in sessions of their own, follows the wire of every timed path of each
segment and bank, and fails when a segment matches no register, has no timed
path, or has a net whose drawn wire does not join the driver to the load. Its
report lists every segment of every bank and ends with the tables of this
plan, ready to paste. The register positions in the text are the extent of
each register group in the final DEF of the run. The slack of the whole block
and of the read select registers is taken from the worst path report of the
flow (``make worst-paths``).

The layer shares count the drawn wire of every net between the start and the
end of a segment. A net that feeds several banks (X1, X5) is counted in full
for each of them. Wire over a macro is wire more than 1 um inside the macro's
outline, which leaves out the M4 stubs to the pins on its edge. Hold slack was
taken at the fast corner only, and setup slack at the slow corner only. The
macro views give 50 ps of hold time at the SRAM inputs. Their setup time was
not compared with the 50 ps estimate of the plan.

8. Release 2.0 at 800 ps
========================

The 1.25 GHz grade has the same buses, widths, stations and macro
placement, placed and routed again at 800 ps. The tables below are those
that the bus slack check printed on the final layout of record run R26
(``make RELEASE=2.0 bus-slack``), at SS for setup and FF for hold, measured
as section 7 describes. Every segment keeps positive slack at the shorter
period.

Bus lengths of release 2.0: sums of the segments' median and longest routed paths in um

================ =========== ====== =======
Bus              Segments    Median Longest
================ =========== ====== =======
Pilot write bus  P1+P2+P3    184.3  811.4
Capture read bus C1+C2+C3    129.4  269.0
Crossbar         X3+X4 R5    179.8  247.5
Weight bus       H1+H2+H3+H4 172.6  323.8
================ =========== ====== =======

Pilot write bus, release 2.0

=== ========= ========== ============================== ====================== ============ ===========
Seg Median um Longest um Layers                         Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ============================== ====================== ============ ===========
P1  27.3      296.5      M2 38%, M4 36%, M6 16%         none                   +8.0         +45.1
P2  10.4      238.3      M4 51%, M2 22%, M6 14%, M3 12% none                   +66.3        +20.9
P3  146.6     276.6      M6 43%, M7 17%, M5 15%, M4 14% M6 83%, M7 11%         +76.9        +18.2
=== ========= ========== ============================== ====================== ============ ===========

Capture read bus, release 2.0

=== ========= ========== ====================================== ====================== ============ ===========
Seg Median um Longest um Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ====================================== ====================== ============ ===========
C1  122.3     237.0      M5 32%, M3 19%, M7 15%, M6 15%, M4 14% M5 55%, M6 28%, M7 16% +228.2       +205.5
C2  4.0       12.3       M2 41%, M4 32%, M3 26%                 none                   +551.3       +20.6
C3  3.1       19.7       M2 44%, M3 30%, M4 25%                 none                   +569.2       +18.8
=== ========= ========== ====================================== ====================== ============ ===========

Crossbar, release 2.0

=== ============= ============= ====================================== ====================== ============ ===========
Seg Median um     Longest um    Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ============= ============= ====================================== ====================== ============ ===========
X1  27.8 to 74.1  30.0 to 76.3  M5 32%, M7 21%, M3 20%, M4 12%, M6 10% M6 100%                +204.9 (R4)  +53.2 (D0)
X2  8.1 to 44.7   14.0 to 64.0  M5 22%, M3 21%, M6 21%, M4 15%, M2 12% M6 76%, M5 24%         +457.0 (D0)  +20.2 (R6)
X3  6.4 to 100.0  14.5 to 111.8 M5 41%, M6 19%, M7 18%, M3 14%         M6 70%, M5 29%         +450.1 (R4)  +160.6 (R2)
X4  40.4 to 141.4 57.7 to 162.1 M4 29%, M6 24%, M5 21%, M3 12%         M6 72%, M5 25%         +196.7 (R5)  +43.8 (D1)
X5  38.7 to 86.3  48.7 to 103.8 M5 26%, M6 25%, M7 17%, M4 15%, M3 10% M6 94%                 +397.6 (R4)  +39.7 (R0)
X6  6.9 to 33.3   13.0 to 42.4  M3 29%, M2 19%, M5 18%, M6 16%, M4 15% M6 100%                +328.4 (R5)  +20.5 (R3)
=== ============= ============= ====================================== ====================== ============ ===========

Weight bus, release 2.0

=== ========= ========== ============================== ====================== ============ ===========
Seg Median um Longest um Layers                         Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ============================== ====================== ============ ===========
H1  1.9       27.9       M2 42%, M3 38%, M4 15%         none                   +533.3       +18.5
H2  58.7      116.8      M7 38%, M5 24%, M6 14%, M4 13% M7 55%, M5 29%, M6 16% +415.5       +22.2
H3  97.9      143.8      M5 35%, M3 27%, M7 19%         M5 61%, M7 29%, M6 10% +326.5       +180.5
H4  14.1      35.3       M4 41%, M2 39%, M3 13%         none                   +14.7        +56.3
=== ========= ========== ============================== ====================== ============ ===========

Crossbar by bank, release 2.0 (longest routed path in um, setup slack in ps)

==== ====== ====== ============= ============= ============== ============== =============
Bank Pins x Pins y X1            X2            X4             X5             X6
==== ====== ====== ============= ============= ============== ============== =============
D0   274.2  23.2   74.7 / +373.8 38.0 / +457.0 78.6 / +419.1  51.6 / +455.5  13.5 / +436.6
D1   284.0  23.2   76.3 / +373.8 22.2 / +472.4 57.7 / +466.9  54.1 / +466.6  13.1 / +476.7
R0   241.3  120.9  46.5 / +272.0 17.6 / +475.9 139.9 / +268.2 48.7 / +406.5  14.5 / +435.5
R1   251.1  120.9  30.0 / +286.9 25.8 / +467.0 118.4 / +307.4 53.1 / +405.4  16.8 / +434.4
R2   274.2  120.9  42.7 / +276.7 14.0 / +464.1 132.9 / +287.1 84.3 / +402.3  13.0 / +435.6
R3   284.0  120.9  49.7 / +256.2 14.0 / +466.6 115.5 / +321.3 88.7 / +403.3  15.6 / +430.9
R4   241.3  23.2   71.5 / +204.9 64.0 / +479.1 84.5 / +377.4  101.8 / +397.6 42.4 / +430.0
R5   251.1  23.2   63.6 / +220.4 59.4 / +474.5 162.1 / +196.7 103.8 / +399.2 42.1 / +328.4
R6   307.1  120.9  58.6 / +255.9 35.1 / +465.3 132.6 / +281.4 89.1 / +403.2  33.0 / +369.9
==== ====== ====== ============= ============= ============== ============== =============

9. Release 3.0 on the compact outline
=====================================

Release 3.0 has the buses, widths and stations of release 1.5 on the
compact outline (specification, section 17). The capture span is 175 um
long, the processing region 116 um and the history 81 um, and the core is
124.74 um high. The tables below are those that the bus slack check printed
on the final layout of record run R30 (``make RELEASE=3.0 bus-slack``), at
SS for setup and FF for hold, measured as section 7 describes. Every
segment keeps positive slack, the pilot write bus's P3 least at +51.8 ps.

Bus lengths of release 3.0: sums of the segments' median and longest routed paths in um

================ =========== ====== =======
Bus              Segments    Median Longest
================ =========== ====== =======
Pilot write bus  P1+P2+P3    159.7  819.3
Capture read bus C1+C2+C3    135.5  264.6
Crossbar         X3+X4 R5    183.0  243.1
Weight bus       H1+H2+H3+H4 163.0  293.5
================ =========== ====== =======

Pilot write bus, release 3.0

=== ========= ========== ============================== ====================== ============ ===========
Seg Median um Longest um Layers                         Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ============================== ====================== ============ ===========
P1  18.1      283.7      M2 36%, M4 36%, M6 17%         none                   +117.2       +20.7
P2  9.6       259.2      M4 45%, M2 23%, M6 16%, M3 14% none                   +65.5        +19.5
P3  132.0     276.4      M6 44%, M4 17%, M7 15%, M5 13% M6 79%, M7 12%         +51.8        +20.6
=== ========= ========== ============================== ====================== ============ ===========

Capture read bus, release 3.0

=== ========= ========== ====================================== ====================== ============ ===========
Seg Median um Longest um Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ====================================== ====================== ============ ===========
C1  130.7     228.2      M5 30%, M6 18%, M3 17%, M7 15%, M4 14% M5 46%, M6 41%, M7 13% +229.3       +184.0
C2  2.7       11.2       M2 44%, M3 42%, M4 12%                 none                   +684.9       +18.5
C3  2.1       25.2       M3 35%, M2 32%, M4 22%                 M6 63%, M5 37%         +654.0       +18.9
=== ========= ========== ====================================== ====================== ============ ===========

Crossbar, release 3.0

=== ============= ============= ====================================== ====================== ============ ===========
Seg Median um     Longest um    Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ============= ============= ====================================== ====================== ============ ===========
X1  26.9 to 71.5  27.7 to 75.5  M5 28%, M7 21%, M3 17%, M6 16%, M4 11% M6 98%                 +332.5 (R0)  +54.2 (D0)
X2  8.6 to 38.2   10.1 to 68.6  M3 25%, M6 24%, M5 19%, M2 16%, M4 15% M6 87%, M5 13%         +501.4 (D1)  +20.4 (R0)
X3  3.5 to 97.8   10.7 to 107.6 M5 49%, M6 21%, M7 16%                 M5 57%, M6 39%         +561.8 (R4)  +153.2 (R6)
X4  22.8 to 142.9 40.2 to 162.5 M4 32%, M6 25%, M5 21%, M3 10%         M6 66%, M5 27%         +303.9 (R0)  +29.1 (D1)
X5  13.7 to 65.6  28.0 to 76.3  M6 32%, M5 25%, M4 15%, M7 13%, M3 12% M6 93%                 +543.2 (R2)  +27.7 (D0)
X6  8.2 to 50.2   15.4 to 60.4  M5 29%, M3 24%, M2 14%, M6 14%, M4 11% M6 92%                 +317.9 (R1)  +19.6 (R2)
=== ============= ============= ====================================== ====================== ============ ===========

Weight bus, release 3.0

=== ========= ========== ====================================== ====================== ============ ===========
Seg Median um Longest um Layers                                 Layers over the macros Setup ps, SS Hold ps, FF
=== ========= ========== ====================================== ====================== ============ ===========
H1  2.0       19.8       M2 45%, M3 43%                         none                   +638.2       +20.1
H2  55.2      121.3      M7 32%, M5 23%, M4 15%, M6 14%, M3 11% M7 61%, M5 24%, M6 16% +496.5       +24.1
H3  93.8      117.5      M5 36%, M3 24%, M7 18%, M4 11%         M5 61%, M7 28%, M6 11% +409.9       +180.7
H4  12.0      34.9       M2 41%, M4 39%, M3 14%                 none                   +166.6       +49.3
=== ========= ========== ====================================== ====================== ============ ===========

Crossbar by bank, release 3.0 (longest routed path in um, setup slack in ps)

==== ====== ====== ============= ============= ============== ============= =============
Bank Pins x Pins y X1            X2            X4             X5            X6
==== ====== ====== ============= ============= ============== ============= =============
D0   243.4  23.2   62.5 / +423.2 18.8 / +514.3 44.0 / +564.3  29.0 / +589.0 22.6 / +562.9
D1   253.2  23.2   64.9 / +420.9 13.4 / +501.4 40.2 / +572.6  28.0 / +582.6 17.1 / +576.5
R0   210.5  105.8  57.5 / +332.5 23.3 / +552.4 158.1 / +303.9 40.2 / +544.9 15.7 / +345.6
R1   220.2  105.8  36.2 / +371.9 27.1 / +541.1 150.0 / +392.3 41.7 / +543.8 17.6 / +317.9
R2   243.4  105.8  27.7 / +404.4 10.1 / +589.1 153.6 / +377.6 73.2 / +543.2 15.4 / +318.7
R3   253.2  105.8  36.0 / +383.3 13.4 / +551.4 141.1 / +360.2 76.3 / +544.8 16.7 / +329.1
R4   210.5  23.2   75.5 / +362.1 68.6 / +542.2 88.3 / +457.7  67.9 / +581.0 54.1 / +535.1
R5   220.2  23.2   69.9 / +379.7 60.0 / +524.6 149.9 / +316.2 65.4 / +579.5 60.4 / +528.6
R6   276.4  105.8  52.5 / +341.5 19.1 / +583.5 162.5 / +349.5 76.0 / +546.4 34.1 / +554.6
==== ====== ====== ============= ============= ============== ============= =============
