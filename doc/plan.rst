============================
Nulling engine specification
============================

1. Design
=========

The nulling engine (``nulling_engine``) estimates, for each of 32 subbands, how
the repeater's own transmit signal leaks into the donor receiver, and computes
the seven weights that null the leak. It is a flat ASAP7 block of about 52,000
standard cells and 21 SRAM macros with one clock of 1.1 GHz (909 ps). The
repeater chip contains two, one for each polarization.

Pilot snapshots enter on the west edge from the donor-receiver FFT. Weight words
leave on the east edge for the precoder. The configuration link and the
beam-switch strobe enter on the south edge. The block has one clock and one
reset, has no partition and is signed off as one level.

The units are listed below in the order of the data flow from west to east.

================== ==================== ===========================================================
Unit               Instance             Function
================== ==================== ===========================================================
``capture_buffer`` ``u_capture_buffer`` Pilot port registers, eight 64x256 SRAMs holding one burst,
                                        snapshot counts, burst close, snapshot reads
``scheduler``      ``u_scheduler``      Job stream, row buffers, factor addresses, end of a
                                        re-estimate
``boundary_pe``    ``u_boundary_pe``    Diagonal update, reciprocal, rotation parameters
``internal_pe``    ``u_internal_pe``    x_out and R' of one internal cell per cycle
                                        (INTERNAL_PES copies)
``factor_store``   ``u_factor_store``   Nine 128x64 factor banks with the crossbar and its stations
``flush_unit``     ``u_flush_unit``     Weight conversion, overflow flags, history writes
``weight_history`` ``u_weight_history`` Four 64x256 SRAMs for eight beams, strobe registers,
                                        restore and update streams, weight port registers
``config_port``    ``u_config_port``    Packet decoder, register file, responses
``reset_sync``     ``u_reset_sync``     Reset synchronizer, port and core resets
================== ==================== ===========================================================

SRAMs, clock gates and the reset synchronizer are reached only through the
wrappers ``sram_64x256``, ``regfile_128x64``, ``clock_gate`` and ``reset_sync``.

The parameter INTERNAL_PES sets the number of internal PEs. The plan is 1 and 2
is accepted. The value was fixed at the first synthesis to the one whose cell
count comes nearest 52,000, which is 1. The counts are given below (synthesis at
SS, 909 ps, before scan and layout).

============ ================ ========== =============
INTERNAL_PES Standard cells   Registers  Chosen
============ ================ ========== =============
1            53,115           11,744     yes
2            73,654           15,569     no
============ ================ ========== =============

Ports, packets, registers and the collisions seen at the ports are specified in
the Nulling engine interface datasheet.

2. Function
===========

2.1 Estimation problem
----------------------

Each pilot snapshot carries eight complex values x0 to x7 of one subband.
Element 0 is the coupling through the main transmit beam and is the desired
signal. Elements 1 to 7 are the couplings through the seven auxiliary beams.
For each subband the engine finds the weights w1 to w7 that minimize the sum of
``b2^(n-k) |e(k)|^2`` over the snapshots k = 1 to n of a burst, with the residual
below and the forgetting factor b2 (beta squared) set by FORGET.

::

   e = x0 - (conj(w1) x1 + ... + conj(w7) x7)

The precoder applies the weights to the auxiliary beams, which nulls the leak
through the main beam.

2.2 Normal operation
--------------------

Normal operation repeats four steps.

1. Capture. The capture buffer stores one burst of 16 snapshots for each of the
   32 subbands, 512 snapshots in all.
2. Re-estimate. When the burst closes, the scheduler copies FORGET, DIAG_INIT
   and EST_BEAM and runs 16 update jobs for each subband that holds 16
   snapshots, each subband starting from the initial factors.
3. Flush. Seven flush jobs for each of those subbands read the weights out of
   the factors. The flush unit converts each subband's seven weights into a
   224-bit word and writes it into the weight history at (EST_BEAM, subband).
4. Update stream. If EST_BEAM is the active beam, the 32 words of that beam
   leave the east port as an update stream.

A beam strobe makes ``beam_index`` the active beam and sends its 32 words to the
east port as a restore stream. Bursts that do not complete, flush overflow and
strobes that meet streams are treated in section 6.

3. Algorithm
============

3.1 Triangular array
--------------------

The engine uses QR-decomposition RLS with square-root-free Givens rotations
and serial weight flushing, as described in A Systolic Array RLS Processor
(T. Asai and T. Matsumoto, IEICE Transactions on Communications, E84-B(5),
2001), section 2.1.

The triangular array has seven rows and eight columns. Columns 1 to 7 carry the
auxiliary elements x1 to x7 and column 8 carries element 0. Row r (1 to 7)
contains one boundary cell with the real diagonal value d(r) and internal cells
(r, j) for j = r+1 to 8 with the complex factor entries R(r, j). A subband
has 7 boundary cells and 28 internal cells, stored as 35 entries.

A snapshot enters row 1 with x(j) = xj for j = 1 to 7, x(8) = x0 and delta = 1.
Row r passes x_out(j) for j = r+1 to 8 and delta_out to row r+1. The row input
in the boundary column is written x(r).

3.2 Update
----------

The update of row r by one snapshot is given in the table below. Both cells use
the stored values from before the update.

========== ==========================================
Cell       Update
========== ==========================================
Boundary   ``d' = b2 d + delta |x(r)|^2``
           ``c = b2 d / d'``
           ``s = delta conj(x(r)) / d'``
           ``delta_out = c delta``
Internal   ``x_out(j) = x(j) - x(r) R(r,j)``
           ``R'(r,j) = c R(r,j) + s x(j)``
========== ==========================================

When ``delta |x(r)|^2`` is zero, the boundary cell outputs exactly c = 1,
s = 0 and delta_out = delta, and d' is never allowed below one LSB (section
4.4). A silent auxiliary beam then leaves the factors and the rows below it
unchanged, as exact arithmetic does, and an idle subband cannot drive d to
zero.

3.3 Start of a re-estimate
--------------------------

Every re-estimate starts from the initial factors. The first update job of each
subband takes R(r, j) = 0 and d(r) = DIAG_INIT in place of the stored values in
all rows. The stored values are still read, and no cycle is lost. No state
carries over from an earlier burst or from another beam, and d stays below
DIAG_INIT plus 16 full-scale updates.

3.4 Flush
---------

To read the weights, updates are frozen and the unit vectors e1 to e7 enter
row 1 with a desired value of zero. Flush job i has x(i) = 1 and all other
columns, column 8 included, at 0. The output of column 8 after row 7 is then the
a-priori residual, which equals -conj(wi) (A Systolic Array RLS Processor,
section 2.1, equations (2) and (3)). A flush job uses only x(r) and the stored R in the
internal cells. It needs no reciprocal, skips the boundary PE, writes no
factor entry and leaves d unchanged. The x format represents 1 exactly.

Each job carries its kind (update or flush) through all rows and through the
write of d. The freeze acts on each job, and update jobs that are
still in the lower rows when the first flush job enters row 1 complete
normally.

3.5 Flush overflow
------------------

The x values inside a flush follow the rows of the inverse factor and can
exceed both the inputs and the weights many times over. Couplings
u(i) = z(i) + 2 z(i-1) with weights near 1 reach 68.5 in the reference model,
which the x format holds. Legal factors with R(r, r+1) = -2.5 in rows 1 to 6
and weights of 0.9 reach 2.5^6 = 244. No finite x format holds every legal
case.

The internal PE flags each x_out that saturates, in any row and column. The
flush unit ORs the flags of all operations of a subband's seven flush jobs, and
ignores those of update jobs (section 4.9). A
subband whose flush overflowed gets no history write. Its old word and its
valid bit stay, its bit is set in OVERFLOW_MASK, and STATUS.OVERFLOW is set. Saturation of a weight at
the output format is not an overflow.

4. Number formats
=================

4.1 Formats
-----------

Values are two's complement unless marked unsigned. A format Qm.n has m integer
bits and n fraction bits besides the sign. A complex value has an I and a Q
component of the width given. The formats are listed below.

================== ===== ======================= ================== =============
Value              Bits  Format                  Range              LSB
================== ===== ======================= ================== =============
Pilot, I and Q     16    Q0.15                   [-1, 1)            2^-15
x, I and Q         24    Q7.16                   [-128, 128)        2^-16
R(r, j), I and Q   20    Q6.13                   [-64, 64)          2^-13
d                  40    unsigned Q8.32          [2^-32, 256)       2^-32
DIAG_INIT          40    unsigned Q8.32          [0, 256)           2^-32
FORGET code F      16    b2 = (F + 1) / 2^16     [2^-16, 1]         2^-16
delta              24    floating (section 4.2)  0, [2^-63, 1]      relative 2^-17
c                  18    unsigned Q1.17          [0, 1]             2^-17
s mantissa, I, Q   18    Q0.17                   [-1, 1)            2^-17
s exponent         7     signed integer          [-64, 63]
Weight, I and Q    16    Q3.12                   [-8, 8)            2^-12
================== ===== ======================= ================== =============

A pilot code p becomes the x code 2p, which keeps its value. The unit value of
a flush vector is the x code ``24'h010000``. FORGET = ``16'hFFFF`` gives b2 = 1
exactly.

4.2 Scale and rotation
----------------------

The scale delta is a product of cosines and can fall to 1e-7 and below in the
first snapshots of a subband, where a fixed-point format would lose its
relative precision. It is held as a mantissa M in bits 17:0 and an exponent E
in bits 23:18, with delta = (M / 2^17) 2^-E and M in [2^17, 2^18). M = 0 stands
for delta = 0, and delta = 1 is the code ``24'h020000``.

The rotation bundle from the boundary PE to the internal PEs holds c in bits
17:0, the I and Q mantissas of s in bits 35:18 and 53:36, and the s exponent k
in bits 60:54. The value of s is S 2^(k - 14) for the mantissa code S.

4.3 Rounding
------------

Each rounding step adds half an LSB of the result and shifts right
arithmetically (round half up). Saturation clamps to the most positive or most
negative code of the result format. The rules of sections 4.4 to 4.6 are
bit-exact, and the fixed-point reference model implements each as written.

4.4 Boundary operation
----------------------

From d (DIAG_INIT on the first update job), the x(r) codes X_re and X_im, the
delta mantissa M and exponent E, and the FORGET code F, the boundary PE computes
the following integers.

1. b2d = (d F + d + 2^15) >> 16.
2. P = (X_re^2 + X_im^2) >> E, and g = (M P + 2^16) >> 17.
3. d' = b2d + g, floored at 1 and saturated at 2^40 - 1. This value is written
   back as d.
4. If M = 0, or X_re = X_im = 0, the outputs are c = 2^17, s = 0 with exponent
   0, and delta_out equal to the input delta code (zero-input rule).
5. Otherwise x(r) is normalized by lx, the common count of redundant sign bits
   of X_re and X_im, and delta conj(x(r)) is formed as
   D_re = (M X_re 2^lx + 2^20) >> 21 and D_im = (-(M X_im 2^lx) - 1 + 2^20) >> 21.
6. The reciprocal of d' is taken from its normalized form N = d' 2^lz, whose
   bit 39 is set. A 512-entry table indexed by bits 38:30 of N gives the seed
   y0 = round(2^22 / (1025 + 2i)), which is 2 / (a + b) for the interval [a, b)
   of index i. With T = bits 39:16 of N, one Newton-Raphson step gives
   y1 = y0 ((2^36 - 1 - T y0) >> 12) and the 20-bit inverse I = y1 >> 16, with
   I / 2^19 close to 2^39 / N. The ones' complement in place of 2 - d y0 costs
   one LSB. I never exceeds 2^19, and its relative error is below 4.4e-6 for
   all 2^23 values of T.
7. b2d is normalized in the same way (B = bits 39:20 of b2d 2^lb), Q = B I and
   c = ((Q >> (lb - lz)) + 2^20) >> 21. c never exceeds 2^17.
8. The s mantissas are (D I 2^ls + 2^21) >> 22, saturated to 18 bits, where ls
   (0 to 3) normalizes the larger component. The exponent is
   lz - E - lx - ls - 2, clamped below at -64. The clamp changes no result,
   because an exponent of -42 already shifts every product s x(j) to 0 or -1.
9. delta_out keeps 18 significant bits of Q M after normalization, with the
   exponent E + lb - lz + 1 - h - p, where h is bit 38 of Q and p is bit 35 of
   the product. An exponent above 63 gives delta_out = 0. b2d = 0 gives c = 0
   and delta_out = 0.

4.5 Internal operation
----------------------

From the codes of x(r), x(j), R (zero on the first update job) and the rotation
bundle, the internal PE computes the following integers, with complex products.

1. x_out = ((X_j 2^13 - X_r R) + 2^12) >> 13, saturated to 24 bits. The
   overflow flag is set when either component saturates.
2. The product S X_j is shifted left by k, or right arithmetically for a
   negative k, to the fraction of c R.
3. R' = (c R + S X_j 2^k + 2^16) >> 17, saturated to 20 bits.

For a flush job R' is computed but not written, and the rotation bundle is
ignored.

4.6 Weight conversion
---------------------

Weight i is the negated conjugate of the residual E of flush job i, rounded to
Q3.12 and saturated to 16 bits.

::

   w_re = (-E_re + 8) >> 4
   w_im = ( E_im + 8) >> 4

The intermediate values have 26 bits, so the negation of the most negative code
is exact. Weight i (1 to 7) occupies bits 32(i-1)+15 to 32(i-1) (w_re) and
32(i-1)+31 to 32(i-1)+16 (w_im) of the weight word. Weight saturation is not
reported.

4.7 Pipeline depths
-------------------

Both PEs accept one operation per cycle. Operands presented in cycle t give
results in cycle t + latency, driven from registers. The stages are listed
below.

=============== =============== ======= ==================================================
PE              Output          Cycles  Stages
=============== =============== ======= ==================================================
``internal_pe`` x_out, R', flag 5       Operands, half products, complex sums, x_out
                                        saturation and alignment of s x(j), R' sum
``boundary_pe`` d'              5       Operands, products of b2 d and abs(x)^2, sums,
                                        delta abs(x)^2, floor and saturation of d'
``boundary_pe`` c, s, delta_out 14      The five above, then normalization, seed, two
                                        Newton-Raphson stages, quotient halves, joined
                                        quotients, rounding of c and s, c delta,
                                        delta_out and zero-input rule
=============== =============== ======= ==================================================

Each multiplier larger than about 24 by 12 bits is split into two halves whose
sum is formed in the next stage, so that no stage holds a full product and its
sum.

4.8 Error budget
----------------

The formats were chosen from the fixed-point model's error against a
double-precision run of the same recursion. The figures below were printed by
``python3 model/nulling_model.py`` on the generated test cases. Suppression is
the power of element 0 left after the weights over its power, across the 16
snapshots of a subband, as the median over the estimated subbands. The rounded
column applies the floating-point weights rounded to the weight format, which
isolates the cost of that format. Loss is fixed against floating point.

=============== ========= ========= ========= ======== ========= ============
Case            Fixed     Float     Rounded   Loss     Worst     Weight error
                                              median   loss      (LSB)
=============== ========= ========= ========= ======== ========= ============
random_b2_099   -66.1 dB  -71.0 dB  -68.5 dB  5.1 dB   7.1 dB    1.9
two_beams, 1st  -65.6 dB  -71.0 dB  -68.3 dB  5.7 dB   8.9 dB    2.0
two_beams, 2nd  -69.4 dB  -76.8 dB  -73.1 dB  7.5 dB   13.1 dB   3.0
zero_subband    -65.0 dB  -70.2 dB  -67.6 dB  5.1 dB   12.3 dB   1.8
silent_beam     -64.2 dB  -69.6 dB  -67.2 dB  4.0 dB   9.1 dB    2.4
forget_max      -65.9 dB  -70.9 dB  -68.7 dB  4.2 dB   8.6 dB    1.9
flush_chain     -78.5 dB  -87.0 dB  -80.8 dB  8.0 dB   12.2 dB   83.8
flush_overflow  -64.7 dB  -69.8 dB  -67.5 dB  5.0 dB   10.8 dB   2.0
partial_burst   -66.1 dB  -70.5 dB  -68.4 dB  4.9 dB   7.5 dB    1.7
=============== ========= ========= ========= ======== ========= ============

The random cases carry noise 80 dB below the auxiliary beams, so the
floating-point figure is the noise floor. About half of the fixed-point loss
comes from the 16-bit weight format alone. The chain case is ill-conditioned.
Its weight error is large along directions that the snapshots do not excite,
while its suppression stays within 9 dB of floating point.

The R format is set by the first snapshots of a subband, when the factors solve
an underdetermined problem and can reach 57 in floating point. With R in Q4.15
the model saturated these transients and the chain case came out at -6 dB.
Q6.13 keeps every case within the losses above for DIAG_INIT from 2^-24 to
2^-8.

Two cases are checked for exactness only. At FORGET = 0 (b2 = 2^-16) each
update all but erases the previous ones, the seven weights rest on fewer than
seven effective snapshots, and the fixed-point result (+3.0 dB) has no meaning
against the floating-point one (-59.5 dB). Useful settings have b2 of 0.9 or
more. In the full_scale case element 0 is independent of the auxiliary beams,
and no weights can suppress it (-2.8 dB in both models). Forty different
full-scale bursts at b2 = 1 reach a largest d of 32.0 against the limit of 256,
with no saturation of d.

4.9 Accepted limits
-------------------

The following behaviour is accepted and not reported.

* An x value that saturates in an update job is clamped without a flag. No
  test case saturates x, R or d in an update job.
* A delta_out exponent above 63 flushes delta to zero, which the zero-input
  rule then treats as a silent job.
* The regularization by DIAG_INIT biases the weights. The test cases use
  DIAG_INIT = 2^-16, and 2^-24 for the chain cases.

5. Job stream and schedule
==========================

5.1 Jobs
--------

A job is one snapshot update or one flush vector of one subband. A re-estimate
of n subbands runs 16 n update jobs and then 7 n flush jobs. The scheduler takes
the subbands in pairs (A, B) and interleaves their jobs as A0, B0, A1, B1 and so
on to A15, B15. It then moves to the next pair. The flush jobs follow in the
same pairs. When n is odd, the last subband runs alone. Subbands that are not
estimated get no jobs.

5.2 Beats
---------

The array is folded onto one boundary PE and INTERNAL_PES internal PEs. One job
enters per beat. In each beat the internal PEs perform 28 internal operations
and the boundary PE performs up to seven boundary operations, each for a
different job.

The beat at each PE count is given below.

================================ ================= =================
Item                             One internal PE   Two internal PEs
================================ ================= =================
Beat                             28 cycles         14 cycles
Rows that one job advances       1 per beat        1 per two beats
Jobs in flight in rows 1 to 7    7                 14
Operation n of a beat runs       cycle n           cycle n div 2,
                                                   internal PE n mod 2
================================ ================= =================

Before row 1, a job spends one row step on its row 1 boundary operation: one
beat at one internal PE and two beats (28 cycles) at two. Operations
are numbered n = 0 to 27 within a beat. Row 1 comes first and row 7 last, and
within row r the operation of column r+1 comes first, so that the x_out that
the next row's boundary cell needs leaves the internal PE early.

5.3 Row buffers
---------------

The scheduler holds the x values of each job between rows and the rotation,
x(r) and delta_out of each row. Each x_out of rows 1 to 6 passes one return
station into a buffer entry numbered by its operation. At one internal PE one
set of entries serves, because with the operation order of section 5.2 a row
reads each entry before the job behind it overwrites the entry. At two internal
PEs each row gap needs two sets, used by alternate jobs, because the next job
writes a row's outputs before the current job's next row has read them.

5.4 Factor bank access
----------------------

Operation n of a beat uses bank R(n mod 7) at address 4 s + (n div 7), where s
is the subband. Diagonal d(r) is held in bank D(r mod 2) at address
4 s + (r div 2). One internal PE thus reads R0 to R6 in rotation and writes
them in the same rotation a fixed latency later. At two internal PEs operations
2m and 2m+1 run together and fall in different banks. No bank sees two reads or
two writes in one cycle.

Consecutive jobs of one subband enter two beats apart within a pair, and one
beat apart for an unpaired subband. The next access to a factor entry
comes at least 28 cycles later at one internal PE and 14 at two, while the
read-modify-write takes 8 cycles (section 13.2). No read can see an entry that
an earlier job has yet to write.

6. Bursts, re-estimates and streams
===================================

6.1 Burst close
---------------

A burst opens with its first accepted snapshot. It closes when all 32 subbands
hold 16 snapshots, or when BURST_GAP cycles pass without a snapshot. At the
close the capture buffer passes the set of subbands that hold 16 snapshots to
the scheduler, and the re-estimate starts. A subband with fewer snapshots gets
no jobs and keeps its history words and valid bits, and its bit stays clear in
ESTIMATED_MASK. A burst that closes with no full subband starts no
re-estimate. The counting at the pins is given in the interface datasheet,
section 4.

The idle cycles are counted while the gap close is off (BURST_GAP = 0) as well,
and the gap count stops at its top (65,535) instead of wrapping. A burst that
has been idle for any time therefore closes at once when a non-zero BURST_GAP
at or below its idle time is written. Release 1.1 changed this. In release 1.0
the count wrapped after 65,536 idle cycles, and such a write could fail to
close the burst.

6.2 Copied settings
-------------------

At the close the scheduler copies FORGET, DIAG_INIT and EST_BEAM and uses the
copies until the re-estimate ends. A register write during a re-estimate
applies to the next burst. Which burst takes a write near the close is given
in the interface datasheet, section 8.

6.3 Quiet time
--------------

From the burst close until the scheduler has issued the last flush job, the
capture buffer drops and counts the snapshots that arrive. The capture SRAMs
are not written while the re-estimate reads them, and a new burst cannot restart
the factors while the flush of the previous one still reads them. The quiet time
(section 13.1) is the least spacing of two bursts. Beams switch at most every
four symbols at 120 kHz subcarrier spacing, which is 35.7 us or about 39,000
cycles. One burst per beam fits, with room for its 512 snapshots.

The last flush jobs still pass rows 2 to 7 for about 200 cycles after the quiet
time ends. A burst that closes in that time waits in the scheduler with its own
copies of the settings, taken at its close, and starts when the scheduler is
idle. Its REESTIMATE_CYCLES count starts at its close.

6.4 End of a re-estimate
------------------------

Each estimated subband's word is written into the history at (EST_BEAM copy,
subband), unless its flush overflowed (section 3.5). When the flush unit has
handed the last subband's word to the history, or has dropped it for overflow,
it pulses ``estimate_done``, BUSY falls, and REESTIMATE_CYCLES, OVERFLOW_MASK
and ESTIMATED_MASK describe the re-estimate.

6.5 Valid bits
--------------

The history keeps one valid bit for each beam and subband, 256 in all. Reset
clears them, and each bit is set by the flush write of its own word. Restore
and update streams and the configuration window send zero for a word whose bit
is clear. The history SRAMs hold random data after power-up, and a word that no
flush has written must not reach the precoder.

6.6 Streams and strobes
-----------------------

The active beam is the beam of the last strobe, and beam 0 after reset. A
strobe is taken at the rising edge of ``beam_strobe`` as sampled, at an edge
that samples it high after one that sampled it low, so a strobe held high for
several edges is one beam switch. The register of the last sampled level is
cleared by ``reset_port``, so a strobe that is high at the first sampling edge
after reset is taken there. A strobe starts a restore stream of the 32 words
of its beam, subband 0 first. A strobe during a restore abandons it and starts
the new one. Release 1.2 changed this. In releases 1.0 and 1.1 every edge that
sampled the strobe high started a restore, so a held strobe kept bank H0 busy
and held flush writes back.

An update stream runs only when the beam of a finished re-estimate equals the
active beam. It waits for a running restore to end, so that the precoder holds
the newest words. A strobe cancels any running or waiting update stream.
The history already holds the new words, and a later strobe to that beam
restores them. The word timing at the east port and the order of history
accesses are given in the interface datasheet, sections 5 and 8.

7. Memories
===========

The 21 macros are the platform's fakeram models. Their use and the mapping of
words to macros are listed below.

====================== ===== ======================= =========================== ==========================
Macro                  Count Instances               Contents                    Mapping
====================== ===== ======================= =========================== ==========================
``fakeram7_64x256``    8     C0 to C7                One snapshot a word,        Slot (s, k) in C(s mod 8),
                                                     512 slots                   address {s div 8, k}
``fakeregfile_128x64`` 7     R0 to R6                Entries R(r, j), 28 for     Operation n in R(n mod 7),
                                                     each subband                address 4 s + n div 7
``fakeregfile_128x64`` 2     D0, D1                  Diagonal d(r), 7 for each   d(r) in D(r mod 2),
                                                     subband                     address 4 s + r div 2
``fakeram7_64x256``    4     H0 to H3                Weight words, 8 beams x 32  Word (b, s) in H(s mod 4),
                                                     subbands                    address {b, s div 4}
====================== ===== ======================= =========================== ==========================

The instance paths, which the layout scripts find by pattern, are listed below.

========= ================================================
Macros    Instance path
========= ================================================
C0 to C7  ``u_capture_buffer.g_bank[k].u_sram.u_macro``
R0 to R6  ``u_factor_store.g_rbank[k].u_regfile.u_macro``
D0, D1    ``u_factor_store.g_dbank[k].u_regfile.u_macro``
H0 to H3  ``u_weight_history.g_bank[k].u_sram.u_macro``
========= ================================================

A factor word holds one entry: R as I in bits 19 to 0 and Q in bits 51 to 32,
each sign-extended to 32 bits, or d in bits 39 to 0. A history word holds the
224-bit weight word in bits 223 to 0, and bits 255 to 224 are written as zero.

The capture SRAMs are written by pilots and read by the scheduler, not both in
one cycle (section 6.3). The history banks serve, in this order of priority,
the restore stream, the flush write, the update stream and configuration reads.
Because a stream reads H0 to H3 in rotation, a flush write waits at most two
cycles.

The platform ships no model for ``fakeram7_64x256`` and a model with wrong ports
for ``fakeregfile_128x64``. The testbench uses the project's models of both,
with the LEF's pins. The SRAM model writes the whole word and does not
reproduce the platform model's OR-write. The factor-bank model records the read cycle of each
address and reports the read-modify-write latency to the testbench.

The macro timing used in this document comes from the platform's Liberty views,
which exist only for the typical corner (0.7 V, 25 C) and are derated by 10%.
The figures that rest on them are estimates. The values are listed below.

==================================== ===========
Item                                 Value
==================================== ===========
Clock to read data                   218 ps
Setup and hold of address and data   50 ps each
==================================== ===========

8. Floorplan
============

8.1 Outline
-----------

The outline is a 3:1 rectangle with the short edges west and east, fixed at RTL
freeze from a starting utilization of 50% (cells, taps and macros over the
core). The derivation is given in section 13.5. The first estimate was a core of
408 um by 136 um. The floorplan stage recomputes the core from the synthesized
area, and RTL freeze fixes it at 419.634 um by 139.860 um, with a die of
423.954 um by 144.180 um (61,126 um2). From RTL freeze on, an RTL change needs
a reason from a report, a review or a failing test.

8.2 Regions
-----------

The macros stand in rows against the north and south core edges, flush with
them. The 46.8 um tall ``fakeram7_64x256`` rows leave a logic spine of about
42 um through the middle, which runs the length of the block. The regions from
west to east are listed below, with x as a share of the core length and in um
for the first estimate.

============ ============ ======================================================
x            um           Contents
============ ============ ======================================================
0 to 0.04    0 to 16      Pilot input registers, first station of the pilot
                          write bus
0.04 to 0.45 16 to 184    C0 to C7 in four columns of two facing pairs, capture
                          control and read multiplexer in the spine
0.45 to 0.55 184 to 224   Scheduler and row buffers
0.55 to 0.75 224 to 306   Internal PE and boundary PE in the spine, R0 to R6 and
                          D0, D1 in columns beside them, pin edges toward the PEs
0.75 to 0.80 306 to 326   Flush unit, weight bus station
0.80 to 1.00 326 to 408   H0 to H3 as one facing pair of columns, restore
                          control, weight output registers along the east edge
============ ============ ======================================================

8.3 Macro placement
-------------------

All signal pins of both macro types are on M4 at the macro's west edge. Each
macro faces a logic channel with that edge, and the macros of one group are
mirrored in pairs so that two pin edges share one channel. Only M1 to M4 are
blocked over the macros, and buses cross them on M5 to M7. The macros keep a
halo for hold buffers, because each SRAM input has a hold requirement of 50 ps
(estimate) at all corners.

8.4 Pins
--------

The pins are placed by edge as listed below. The order along each edge is
given in the Nulling engine integration notes.

=================== ============================================ ===============================
Edge                Ports                                        Position
=================== ============================================ ===============================
West, south end     ``clk``, ``rst_n``                           Beside the southwest corner
West                ``pilot_valid``, ``pilot_subband``,          Rest of the edge
                    ``pilot_data``
East                ``weight_valid``, ``weight_beam``,           Between the history rows, at
                    ``weight_subband``, ``weight_data``          the spine
South               ``cfg_in_*``, ``cfg_out_*``                  x 0.46 to 0.54, below the
                                                                 scheduler
South               ``beam_strobe``, ``beam_index``              Below the history channel
North               ``scan_in[k]``, ``scan_out[k]``              Above the k-th eighth of the
                                                                 block
North               ``scan_en``                                  x 0.45 to 0.55
=================== ============================================ ===============================

Signals use M1 to M7. M8 and M9 carry the power grid.

9. Clocking
===========

``clk`` is the only clock. Its pin is at the southwest corner, beside the chip's
clock generator, and the tree is rooted there. A trunk with a wide rule and
SLVT repeaters (``BUFx12f``, ``BUFx16f``) runs from the corner into the spine
and along it to the east edge, on the top signal layers. M7 is a vertical
layer in this kit, so the trunk runs north on M7 and east along the spine on
M6, whose resistance per um is about the same (11.9 against 12.5 ohm). The
width tables of M6 and M7 allow 0.032 um and then 0.16 um, so the trunk is
drawn 0.16 um wide at twice the spacing. The
branches tap the trunk along its length, and the fan-out levels overlap the
wire instead of following it. The farthest sink is about 510 um of wire from the pin.

The SRAM clock pins hang on the register tree and not on a separate macro tree.
A macro tree arrives apart from the registers that feed and capture the SRAMs,
which costs hold buffers at the SRAM inputs. Each macro gets a buffer of its own
beside its clock pins, fed one level above the nearest leaf that buffers alone
connect to the clock pin. A leaf behind a clock gate must never feed a macro,
because the SRAM would then be clocked only while that gate is enabled.

As built, the tree builder balances the whole tree from the pin, and its top
three levels form the trunk with SLVT buffers and the wide rule on M6 and M7.
The router draws the east-west run on M6 and the north-south legs on M7. The
measured figures are those of the clock report of the flow (section 13.6).

Clock gating is applied throughout through ``clock_gate`` (``ICGx1``), whose
test enable is tied to ``scan_en``. Synthesis may infer further gates.

The clock targets are listed below. The insertion estimate is derived in
section 13.6.

===================================== =================== ===========
Item                                  Plan                Limit
===================================== =================== ===========
Insertion delay, slow corner          about 330 ps        350 ps
Skew                                  under 60 ps         80 ps
Port registers from the mean arrival  within 30 ps        30 ps
===================================== =================== ===========

The insertion estimate is close to its limit. A trial tree at the first
placement measures insertion and skew at each corner before the floorplan is
frozen.

10. Power
=========

10.1 Grid and plan estimate
---------------------------

The grid has M1 and M2 rails, straps on M5 and M6, M5 straps over each macro
to reach its M4 supply pins, sparse M7 straps, and a mesh on M8 and M9. The M9
straps are the block's supply pins (VDD, VSS).

The power estimate is given below. The SRAM figures are the fixed per-macro
estimates with which the IR drop is judged.

======================================= =============
Item                                    Power
======================================= =============
12 ``fakeram7_64x256`` at 2.5 mW        30.0 mW
9 ``fakeregfile_128x64`` at 1.2 mW      10.8 mW
Logic and clock tree                    40 to 60 mW
Total                                   81 to 101 mW
======================================= =============

At 0.7 V each rail carries 116 to 144 mA over 0.055 mm2, or 1.5 to 1.8 W/mm2.
The static IR drop of each rail must stay within 3% (21 mV), counted from the
block's M9 pins. The plan is under 2% (14 mV). The drop from the chip's bumps to
those pins belongs to the chip's budget and adds to the block's.

10.2 Power of release 1.2 by unit
---------------------------------

Release 1.2 was measured by the sign-off's power check on the workload run,
at the typical corner (0.7 V, 25 C) with extracted parasitics. The figures
below come from the sign-off folder of run R14 (release 1.2 at commit
af11ddb), whose final DEF and figures equal those of record run R12
(``power_mw`` 159.861 mW). The table was made by ``scripts/power_table.py``,
which fails unless every class and group adds up to the sign-off's own figure
within 0.5 uW. Power, SRAM and IR figures are estimates, because the SRAM
views are typical only and the SRAM figures include the specification's fixed
estimates.

Cells named by a unit's instance path belong to that unit. The repair and hold
buffers and the unnamed gates are attributed by connectivity: a cell takes the
unit of the named cells that it drives, through other unnamed cells, and a
clock gate on that way stands for the registers that it clocks. Where the
loads lie in several units or in none, the cell takes the unit of the named
cells that drive it. By this rule 52,235 cells were placed by their loads and
842 by their drivers (the reset tree among them, which goes to the reset
synchronizer). The clock tree is a unit of its own: the ``clkbuf``,
``clkload`` and ``clock_`` buffers and every ICG clock gate, wherever its
name places it. The 311 buffers of the ``scan_en`` tree reach registers of
several units from the port and are not attributed. They draw 0.105 uW, all
leakage, because ``scan_en`` is static in the workload.

The power by unit is listed below in mW. Internal, switching and leakage
power are the Liberty's, macros included. The SRAM estimate is added per macro
as the sign-off adds it.

==================== ======= ========= ========= ========= ========= ========= =========
Unit                 Cells   Internal  Switching Leakage   Of it     SRAM      Total
                                                           SRAMs     estimate
==================== ======= ========= ========= ========= ========= ========= =========
capture buffer         7,114    23.818     0.149     1.034    24.731    20.000    45.000
scheduler             10,456     1.905     0.513     0.002     0.000     0.000     2.420
boundary PE           18,829     5.749     3.474     0.038     0.000     0.000     9.260
internal PE           15,479     4.424     3.127     0.026     0.000     0.000     7.576
factor store           4,863    54.112     0.381     1.161    54.516    10.800    66.453
flush unit             2,462     0.153     0.012     0.000     0.000     0.000     0.165
weight history         5,422    12.213     0.006     0.522    12.354    10.000    22.741
configuration port       941     0.058     0.033     0.001     0.000     0.000     0.091
reset synchronizer        37     0.005     0.000     0.000     0.000     0.000     0.005
clock tree             1,197     2.630     3.471     0.046     0.000     0.000     6.148
not attributed           311     0.000     0.000     0.000     0.000     0.000     0.000
physical cells       139,829     0.000     0.000     0.000     0.000     0.000     0.000
total                206,940   105.066    11.165     2.830    91.602    40.800   159.861
==================== ======= ========= ========= ========= ========= ========= =========

The physical cells are the taps, fillers and decaps, which have no Liberty in
the kit and carry no power.

10.3 Power by class
-------------------

The sign-off's ``power_mw`` holds both the platform Liberty's own power of the
21 SRAM macros and the specification's SRAM estimates of 2.5 mW for each
``fakeram7_64x256`` and 1.2 mW for each ``fakeregfile_128x64``. Its power
script reads the platform's macro Liberty (with only the read arcs' timing
type changed) and writes each instance's power, and neither that script nor
its log mentions the estimates. They appear only in the report's figures:
``macro_power_mw`` (132.402 mW) is the Liberty's 91.602 mW plus 40.8 mW, and
``power_mw`` is the sum of the four groups, while internal, switching and
leakage power add up to 119.061 mW without the estimates. The groups are
listed below in mW.

======================= ========= ========= ========= =========
Group                   Internal  Switching Leakage   Total
======================= ========= ========= ========= =========
Sequential              9.184     1.116     0.010     10.309
Combinational           4.415     6.520     0.067     11.002
Clock                   2.630     3.471     0.046     6.148
Macro, Liberty          88.838    0.057     2.707     91.602
Macro, SRAM estimates                                 40.800
Total                   105.066   11.165    2.830     159.861
======================= ========= ========= ========= =========

The standard cells draw 27.459 mW against the plan's 40 to 60 mW. The SRAMs
count twice, once by the platform's Liberty (3.09 mW for each
``fakeram7_64x256`` and 6.06 mW for each ``fakeregfile_128x64``) and once by
the estimates, so the total lies above the plan's 81 to 101 mW. The static IR
drop of R12, computed at this power, is 1.61% (11.27 mV) and is an estimate
for the same reason.

10.4 Standard-cell leakage by flavour and kind
----------------------------------------------

The kinds are defined by cell and instance name as listed below. A cell that
matches two rows takes the upper one.

================================= ================================================
Kind                              Cells
================================= ================================================
Clock-tree cells and clock gates  Instances named ``clkbuf*``, ``clkload*`` or
                                  ``clock_*``, and every ``ICG*`` cell
Registers                         ``DFF*``, ``SDF*``, ``DHL*``, ``DLL*`` and
                                  ``ASYNC_DFF*`` cells
Hold buffers                      ``BUF*`` and ``INV*`` cells named ``hold<n>``
Other repair buffers              ``BUF*`` and ``INV*`` cells named ``rebuffer<n>``,
                                  ``input<n>``, ``output<n>`` or ``load_slew<n>``
                                  (``split``, ``wire`` and ``max_length`` too,
                                  none of which occur)
Logic                             Every other standard cell, the gates of the
                                  units, the unnamed synthesis gates and the
                                  ``remap<n>`` and ECO gates included
================================= ================================================

The flavour is the cell name's suffix (``_R``, ``_L``, ``_SL``). The cell
counts of release 1.2 are listed below.

================================= ========= ========= ========= =========
Kind                              R         L         SL        All
================================= ========= ========= ========= =========
Registers                         11,016    563       166       11,745
Clock-tree cells and clock gates  7         0         1,190     1,197
Hold buffers                      8,520     0         12        8,532
Other repair buffers              2,993     293       1,070     4,356
Logic                             21,937    13,901    5,422     41,260
Total                             44,473    14,757    7,860     67,090
================================= ========= ========= ========= =========

The sign-off's leakage of these cells, at the typical corner with each
Liberty state weighted as the workload holds it, is listed below in uW
(``scripts/power_table.py``, run R14). SLVT cells leak 102.6 of the
122.8 uW, and the clock tree 46.4 uW (37.8%).

================================= ========= ========= ========= =========
Kind                              R         L         SL        All
================================= ========= ========= ========= =========
Registers                         3.18      1.61      4.85      9.65
Clock-tree cells and clock gates  0.00      0.00      46.40     46.41
Hold buffers                      0.85      0.00      0.13      0.98
Other repair buffers              0.38      0.25      9.85      10.48
Logic                             1.77      12.15     41.40     55.32
Total                             6.18      14.01     102.64    122.83
================================= ========= ========= ========= =========

10.5 Leakage at the hot corner
------------------------------

The standard cells' leakage at the slow hot corner is read from the final
netlist and the Liberty files of each corner by ``scripts/leakage_corners.py``.
Each cell's leakage is the sum of its ``leakage_power`` groups without a
``when`` condition, which the kit gives for every cell used. The script fails
on a cell that no Liberty of a corner holds, and on a Liberty file or netlist
that does not parse. The Liberty headers give 0.63 V and 100 C for SS and
0.7 V and 25 C for TT. The figures below, in uW, are those of the final
netlist of run R14.

================================= ========= ========= ========= =========
Kind at SS, 0.63 V, 100 C         R         L         SL        All
================================= ========= ========= ========= =========
Registers                         40.93     15.31     27.73     83.97
Clock-tree cells and clock gates  0.03      0.00      358.74    358.78
Hold buffers                      20.02     0.00      1.48      21.50
Other repair buffers              6.93      3.80      87.28     98.01
Logic                             35.56     194.62    366.95    597.14
Total                             103.47    213.74    842.19    1,159.40
================================= ========= ========= ========= =========

The same netlist at the typical corner gives the figures below.

================================= ========= ========= ========= =========
Kind at TT, 0.7 V, 25 C           R         L         SL        All
================================= ========= ========= ========= =========
Registers                         2.98      1.58      4.53      9.09
Clock-tree cells and clock gates  0.00      0.00      58.62     58.62
Hold buffers                      1.45      0.00      0.25      1.69
Other repair buffers              0.50      0.40      14.49     15.39
Logic                             2.59      20.11     60.34     83.04
Total                             7.53      22.08     138.23    167.84
================================= ========= ========= ========= =========

The typical figure of this script (167.84 uW) is higher than the sign-off's
(122.83 uW), because the state-independent value of a cell lies above its
workload-weighted one. The release 1.3 target is counted with this script at
SS. The SRAM macros have typical views only, so their leakage at 100 C is not
known. Their own Liberty gives 2,706.9 uW at 25 C for all 21, more than twice
the standard cells' leakage at SS, and no figure of this section includes
them.

10.6 Aim of the threshold-voltage swap
--------------------------------------

At SS, SLVT cells hold 842.2 uW of the 1,159.4 uW (72.6%). Of this the
clock tree holds 358.8 uW (30.9% of the whole) in 1,190 SLVT buffers and
``ICGx4`` clock gates, and it stays as it is. The rest lies in SLVT logic
(367.0 uW, 5,422 cells), LVT logic (194.6 uW, 13,901 cells) and SLVT repair
buffers (87.3 uW, 1,070 cells). Registers hold 84.0 uW, of which 40.9 uW is in
RVT registers already. Hold buffers hold 21.5 uW, nearly all in RVT.

The reduction at SS that each swap to RVT would give, with every cell of the
row swapped and the clock tree kept, is listed below
(``scripts/leakage_corners.py``).

==================================================== ========== ==========
Cells swapped to RVT                                 Saved uW   Reduction
==================================================== ========== ==========
SLVT logic                                           358.52     30.9%
LVT logic                                            166.14     14.3%
SLVT repair buffers                                  85.28      7.4%
SLVT registers                                       27.09      2.3%
LVT registers                                        13.07      1.1%
LVT repair buffers                                   3.25       0.3%
SLVT hold buffers                                    1.44       0.1%
Every SLVT cell outside the clock tree               472.33     40.7%
Every standard cell outside the clock tree           654.78     56.5%
==================================================== ========== ==========

The largest reduction possible by the swap is therefore 56.5% at SS (to
504.6 uW), and 58.7% at TT. The target of release 1.3, 40% below release 1.2
at SS, is at most 695.6 uW. The cells outside the clock tree must fall from
800.6 uW to 336.9 uW, which takes 70.8% of the saving that an all-RVT swap
could give. Every SLVT cell outside the clock tree turned RVT would just
reach it (40.7%), so the swap aims first at SLVT logic and SLVT repair
buffers, and then at LVT logic for the margin. Registers give at most 3.5
points. Without them the swap must take 75.5% of the remaining 614.6 uW.

10.7 Guard band of the swap
---------------------------

The swap is judged by the flow's own timing, so its floors must cover the
difference between the flow and the sign-off. ``make guard-band`` times
release 1.2's final layout in the flow, on parasitics extracted as the
sign-off extracts them (``flow/extract.tcl``), at the 20 endpoints with the
least setup slack at SS and the 20 with the least hold slack at FF in the
sign-off's own timing of mode ``func``. The differences, flow minus
sign-off, were measured on the sign-off folder of run R14 at commit 587764e
and are listed below in ps.

===================== ===================== =============== ===============
Check                 Endpoints             Least           Most
===================== ===================== =============== ===============
Setup at SS           20                    -4.062          +0.079
Hold at FF            20                    -0.024          +0.015
===================== ===================== =============== ===============

The flow lay below the sign-off at all but one setup endpoint, by up to
4.062 ps at ``u_boundary_pe.gain_low_4[39]``, and above it by at most
0.079 ps. A swap changes the cells of a path and can turn such a difference
round, so the guard band is the largest difference of either sign. The
setup floor of the swap is the 15 ps bar of release 1.3 plus 4.062 ps,
rounded up to 19.1 ps. The hold floor is release 1.2's hold slack at FF
(11.665 ps) plus 0.024 ps, rounded up to 11.7 ps. Both are set in
``flow/config.mk`` (``SWAP_SETUP_FLOOR``, ``SWAP_HOLD_FLOOR``).

10.8 Threshold-voltage swap
---------------------------

The swap (``flow/swap.tcl``) runs on release 1.2's final database and times
it at SS, TT and FF on the same extraction. Every standard cell outside the
clock tree is a candidate, registers included. A cell belongs to the tree
when it drives a clock net, and every ``ICG`` cell does. Each candidate is
offered RVT and, if it is SLVT, LVT. The offers are ranked by the leakage
saved at SS per ps of delay added, from the middle entries of the slow
Liberty's delay tables, and hold buffers go first. An offer is skipped when
the worst setup slack through the cell, less that delay, is under the setup
floor.

The offers are taken in batches of 200, timed incrementally after each
batch. A swap stands while every path through the cell, through the drivers
of its inputs (whose load changes with the flavour) and, for a register,
through every register on its clock leaf stays at the setup floor or does
not lose slack, and while its hold slack stays at the hold floor or does not
fall. The block's worst setup and hold slack must stay at their floors, and
no slew or load violation may appear. When a batch fails as a whole it is
undone and its offers are timed one at a time. The clock tree's buffers,
inverters and clock gates, the wires and every cell's place are left as they
are.

In record run R16 the swap changed 10,125 cells: 2,373 SLVT and 5,219 LVT
cells to RVT and 2,533 SLVT cells to LVT, 283 of them registers. The
standard cells' leakage at SS fell from 1,159.4 to 783.8 uW (32.39%), and at
TT from 167.8 to 107.1 uW (36.21%). The target of 40% was missed. All but 185
of the 13,073 cells left SLVT or LVT outside the clock tree lie on paths
with under 40 ps of setup slack at SS, within 21 ps of the setup floor, and
two other swap orders and a floor of 15.1 ps gave at most 33.31%
(``runs/r15_vt_swap.rst``). The sign-off's setup slack at SS is
+19.28 ps, its hold slack at FF +11.76 ps, and ``power_mw`` 159.507 mW.

11. Reset
=========

``rst_n`` is asserted low and asynchronously at the pin. ``reset_sync`` passes
it through a plain two-flop synchronizer and gives two synchronous active-high
resets. ``reset_port`` serves the port registers (``cfg_in_ready``, both valid
outputs, and the pilot, strobe and configuration input registers). It enters
reset one cycle before ``reset_core`` and leaves it one cycle after, and no port
can accept a transfer that the logic behind it then loses.

No flop other than the two synchronizer stages uses ``rst_n``. All other
registers with a reset use ``reset_port`` or ``reset_core`` synchronously,
because the kit's scan flops have no asynchronous reset. Datapath registers
have no reset.

The block has one clock domain, and a reset acts on all of it. It discards a
burst being collected and a re-estimate in progress, clears the valid bits and
returns the active beam to 0. The SRAM contents survive. The edge-by-edge
sequence and the state of each port and register after reset are given in the
interface datasheet, section 3. After a reset the configuration sender starts
with a new packet.

12. Modes and scan
==================

The modes are listed below.

====== ======== ============= =================================================
Mode   Period   ``scan_en``   Use
====== ======== ============= =================================================
func   909 ps   0             Normal operation
shift  10 ns    1, 0          Scan shift at 100 MHz, and capture
====== ======== ============= =================================================

Both modes have 30 ps setup and 8 ps hold uncertainty. Scan replaces all
flip-flops after the floorplan and stitches eight chains by location after the
first global placement. Chain k covers the k-th eighth of the block from west to
east and has its ports on the north edge above it. Chain lengths differ by at
most one flop, and no chain ends on the first stage of ``reset_sync``.
``scan_en`` gets a buffer tree. ``scan_out`` is tied low in the RTL and driven by
the last flop of each chain in the layout.

The shift constraints do not hold ``scan_en``, so both of its values are timed
at 10 ns, and it has the scan ports' 4 ns budget from the pin through its tree
to every scan enable and clock-gate test enable. A scan enable that the
tree's repair leaves on the port net has no tree delay and misses hold, so
the products' ECO stage moves each such pin onto the tree net of its nearest
neighbour. Release 1.5 moves its one such pin in its metal-only fix.

13. Sizes and margins
=====================

13.1 Re-estimate
----------------

The re-estimate is counted from the edge that samples the last snapshot of a
full burst to the edge after which the last word of the update stream is
presented (interface datasheet, section 9). The count for a full burst is given
below.

============================================ =============== ===============
Item                                         One internal PE Two internal PEs
============================================ =============== ===============
Burst close and scheduler start              about 10        about 10
Update jobs, 512 beats                       14,336          7,168
Flush jobs, 224 beats                        6,272           3,136
Drain, rows 1 to 7 of the last job           196             196
Last result, conversion, history write       about 15        about 15
Update stream, 32 words                      about 37        about 37
Total                                        about 20,870    about 10,560
Limit                                        24,000          24,000
============================================ =============== ===============

The margin at one internal PE is about 3,130 cycles (13%). The scheduler must
issue an internal operation in each cycle of the stream. One idle cycle in
each of the 743 beats would cost 743 cycles.

The quiet time runs from the burst close until the last flush job is issued,
which is the start-up and one beat for each update and flush job. For a full
burst it covers the snapshots of 20,619 edges at one internal PE and 10,329 at
two, counted in the interface datasheet, section 4.2.

13.2 Factor read-modify-write
-----------------------------

The read-modify-write is counted at the bank pins, from the edge that samples
the read address to the edge that samples the write. All banks have the same
pipeline depth, near or far, and no two results can meet at one operand
register. The stages are listed below.

===== ======================================================================
Edge  Stage
===== ======================================================================
0     Bank samples the read address from its request station
1     Read station beside the bank captures the data (218 ps, estimate)
2     PE operand register, after the crossbar
3     Internal PE half products
4     Internal PE complex sums
5     Internal PE x_out saturation, alignment of s x(j)
6     Internal PE R' sum, result register (LAT_INTERNAL = 5 from edge 2)
7     Write station beside the bank
8     Bank samples the write address and data
===== ======================================================================

The result is 8 cycles against the limit of 10. The diagonal banks follow the
same stages with LAT_DIAG = 5. Counted from the scheduler's address register,
which is two edges ahead of the bank, the figure would be 10.

13.3 Restore
------------

The restore latency is counted from the edge that takes a strobe (section
6.6) to the edge after which the first word of the restore is at the east port. The
stages are listed below.

===== ======================================================================
Edge  Stage
===== ======================================================================
0     Strobe input register takes the strobe and samples ``beam_index``
1     Bank address register of H0 loads {beam, 0}
2     H0 samples the address
3     Weight output register captures the word (218 ps, estimate), zeroed
      if its valid bit is clear
===== ======================================================================

The result is 3 cycles against the limit of 5. A restore that had to wait
behind a flush write on H0 would take 4. The history gives the restore
priority, so the flush write waits instead and 3 is the bound.

13.4 Boundary row-to-row latency
--------------------------------

The boundary result of row r+1 must be ready before that row's first internal
operation of the same job, which comes one beat later at one internal PE and
two beats later at two. Both are 28 cycles. The path is listed below, counted
from the cycle in which row r's first operation (column r+1) is presented to
the internal PE.

============================================================= ========
Step                                                          Cycles
============================================================= ========
x_out(r+1) from the internal PE (LAT_INTERNAL)                5
Boundary operand register                                     1
Boundary PE to c, s and delta_out (LAT_BOUNDARY)              14
Row hold register                                             1
Internal operand register of row r+1                          1
Total                                                         22
Budget                                                        28
============================================================= ========

The margin is 6 cycles. With the operation order of section 5.2 the next row's
first operation comes 8 - r slots later in its beat, which adds to the margin.

13.5 Cells, area and outline
----------------------------

The plan is about 52,000 cells at one internal PE, about 1,000 of them hold
buffers at SRAM inputs, for about 7,000 um2 of cell area. The first synthesis
corrects this estimate. The outline follows from the areas below.

=========================================== ==============
Item                                        Area
=========================================== ==============
12 ``fakeram7_64x256``, 33.25 x 46.80 um    18,673 um2
9 ``fakeregfile_128x64``, 8.36 x 33.60 um   2,528 um2
Standard cells and taps                     about 7,000 um2
Total                                       about 28,200 um2
Core at 50% utilization                     about 56,400 um2
3:1 core                                    about 411 x 137 um
First estimate                              408 x 136 um (51%)
=========================================== ==============

The macro columns fit the first estimate with the channels listed below.

================ ====================== ============== ==================
Region           Macros across          Macro width    Left for channels
================ ====================== ============== ==================
Capture, 167 um  4 columns              133.0 um       34 um, 2 channels
Factor, 82 um    5 north, 4 south       41.8 um        40 um
History, 82 um   2 columns              66.5 um        15 um, 1 channel
================ ====================== ============== ==================

Two 46.8 um macro rows leave 136 - 93.6 = 42.4 um of spine.

13.6 Clock insertion
--------------------

The estimate below follows the farthest sink, an east-end register behind a
clock gate. Cell delays are the slow-corner Liberty's (0.63 V, 100 C, SLVT) at
the loads given, with about 25 ps input slew. Wire delays are Elmore delays
from the platform's resistance and capacitance per um.

============================================================= ===========
Stage                                                         Delay
============================================================= ===========
First repeater at the pin, ``BUFx16f``, 26 fF                 27 ps
Four trunk repeaters, ``BUFx16f``, 100 um of trunk and taps   112 ps
Trunk wire, five 100 um segments on M6 and M7, double width   37 ps
Two branch levels, ``BUFx12f``, 21 fF each                    52 ps
Branch wire, two runs of 40 um on M5                          19 ps
Clock gate, ``ICGx1``                                         39 ps
Leaf buffer, ``BUFx12f``, 24 flops and 25 um                  30 ps
Sum                                                           316 ps
5% late derate                                                16 ps
Estimate                                                      about 330 ps
Limit                                                         350 ps
============================================================= ===========

The skew comes mainly from the gated and ungated leaves (one ``ICGx1``, about
40 ps) and from the position along the trunk, both balanced by the tree. The
near taps get added delay, which does not raise the insertion.

The clock report of the flow measured the built tree of run R7 as listed
below, on the placed tree with estimated wires (``make checks``, after the tree
is built) and on the routed block with its extracted parasitics (``make
clock-final``). Insertion is the latest register arrival with the 5% late
derate. The port registers are the 570 registers on port paths, and their
spread is the largest distance from the mean arrival. The macro column gives
the SRAM clock pins' arrivals relative to the mean register arrival.

=================== ========= =========== =========== ======== =============== =================
Stage               Corner    Mean ps     Latest ps   Skew ps  Port spread ps  Macros ps
=================== ========= =========== =========== ======== =============== =================
Placed tree         Slow      276.8       323.8       41.3     13.3            -19 to 16
Placed tree         Typical   222.6       258.7       33.1     11.0            -16 to 15
Placed tree         Fast      194.8       225.4       29.3     11.6            -16 to 14
Routed              Slow      247.4       298.7       53.0     14.4            -16 to 23
Routed              Typical   192.0       230.1       40.1     10.6            -14 to 19
Routed              Fast      163.1       194.4       33.2      9.9            -14 to 17
=================== ========= =========== =========== ======== =============== =================

The routed trunk runs on M6 (198.7 um at the 0.16 um rule) and M7 (57.6 um),
read from the final layout by ``scripts/trunk_layers.py``.

13.7 Stage timing
-----------------

The period leaves the logic of one stage about 600 ps in LVT at the slow corner,
as listed below.

============================================================= ===========
Item                                                          Time
============================================================= ===========
Period                                                        909 ps
Setup uncertainty                                             -30 ps
Clock to output, ``DFFHQNx1`` LVT                             -72 ps
Setup time                                                    -20 ps
Local skew                                                    -40 ps
5% derate on the path                                         -35 ps
Left for logic and wire                                       712 ps
Plan for logic                                                600 ps
============================================================= ===========

An SRAM read stage has 218 ps of access (estimate, 240 ps with the 10% derate)
in place of the clock to output, which leaves about 550 ps for the wire to its
station.

13.8 IR drop and SLVT share
---------------------------

The IR budget is given in section 10. SLVT cells are limited to 35% of the
cells, because the outdoor unit is passively cooled. Synthesis maps LVT first,
then RVT and SLVT where timing needs them, and the clock tree repeaters are
SLVT. The plan is under 25%.

13.9 Summary
------------

The budgets, their limits and the check that measures each are listed below.

=================================== =============== =========== ===================================
Budget                              Plan            Limit       Checked by
=================================== =============== =========== ===================================
Re-estimate                         about 20,870    24,000      testbench ``reestimate_cycles``
Factor read-modify-write            8 cycles        10          testbench ``rmw_cycles``
Strobe to first restored word       3 cycles        5           testbench ``restore_cycles``
Boundary row-to-row latency         22 cycles       28          re-estimate bit-exact in the
                                                                testbench
Period, slow corner                 909 ps          909 ps      sign-off timing
Clock insertion, slow corner        about 330 ps    350 ps      clock report at each corner 
Clock skew                          under 60 ps     80 ps       clock report, sign-off timing
Standard cells                      about 52,000    78,000      synthesis, sign-off placement
                                                    (1.5 times
                                                    the plan)
SLVT cells                          under 25%       35%         cell report of the routed netlist
Static IR drop per rail             under 14 mV     21 mV       sign-off power grid check
Power                               81 to 101 mW                sign-off power on the workload run
=================================== =============== =========== ===================================

The figures in the Plan column are the plan's estimates. Measured values are
recorded in the runs table and in the run records; the clock figures of run
R7 are given in section 13.6.

14. Spare cells
===============

14.1 Purpose
------------

Release 1.4 places clusters of unused cells into the fill of release 1.3's
routed layout. A later functional fix can then be made by changing metal and
via layers only, so that a chip which has taken the layout keeps its base
masks. The clusters are added by the stage ``flow/spares.tcl`` on release
1.3's final database. No start cell is moved, resized or removed, and no
start wire changes (section 14.6).

14.2 Mix of a cluster
---------------------

The mix follows the cells that this block's fixes have needed. The patch of
release 1.1 (the saturating gap count) added 62 cells: 26 inverters, 7
AND2x2, 7 AO33x2, 6 OA211x2, 4 OR3x1, 3 AND3x1, 2 each of AO21x1, OR2x2,
OR4x1 and OR5x1, and 1 OA21x2. The patch of release 1.2 (the strobe edge)
added one SDFHx1 register and one AND2x2. A typical fix of this RTL is a
gate in a control decode, a register with a synchronous reset or enable
(ASAP7 has no enable or reset flop, so this is a register and an AND2, or a
register and an AO22 with an inverter), a two-input select (AO22 and an
inverter), and an inverter or buffer to drive a longer wire. One cluster
holds the 19 cells listed below.

=========== ====================== ===== ======== ====================================================
Kind        Cell                   Count Tie      Use and flavour
=========== ====================== ===== ======== ====================================================
``sdfh_r``  SDFHx1_ASAP7_75t_R     2     low      Register of a fix, as in release 1.2. RVT.
``sdfh_l``  SDFHx1_ASAP7_75t_L     1     low      Register on a path of the processing elements. LVT.
``inv_r``   INVx1_ASAP7_75t_R      2     low      Inversion, select decode. RVT.
``inv_l``   INVx1_ASAP7_75t_L      1     low      Inversion on a fast path. LVT.
``buf_r``   BUFx4f_ASAP7_75t_R     1     low      Drives the wire back from a cluster. RVT.
``and2_r``  AND2x2_ASAP7_75t_R     1     high     Synchronous reset or enable. RVT.
``and2_l``  AND2x2_ASAP7_75t_L     1     high     The same on a fast path. LVT.
``nand2_r`` NAND2x1_ASAP7_75t_R    1     high     Control decode. RVT.
``nor2_r``  NOR2x1_ASAP7_75t_R     1     low      Control decode. RVT.
``or2_r``   OR2x2_ASAP7_75t_R      1     low      Control decode. RVT.
``or3_r``   OR3x1_ASAP7_75t_R      1     low      Wide decode, as in release 1.1. RVT.
``xor2_r``  XOR2x1_ASAP7_75t_R     1     low      Count or compare bit. RVT.
``ao21_r``  AO21x1_ASAP7_75t_R     1     high     Set or hold term. RVT.
``ao22_r``  AO22x1_ASAP7_75t_R     1     high     Two-input select, register with enable. RVT.
``oa211_r`` OA211x2_ASAP7_75t_R    1     high     Compare and enable, as in release 1.1. RVT.
``tiehi``   TIEHIx1_ASAP7_75t_R    1     (drives) Holds the high inputs.
``tielo``   TIELOx1_ASAP7_75t_R    1     (drives) Holds the low inputs and the registers.
=========== ====================== ===== ======== ====================================================

The threshold flavour is drawn in the base layers, so a metal-only fix
cannot change it. RVT is taken wherever a fix can afford it, because it
leaks least. The paths of the processing elements lie within about 20 ps of
the 19.1 ps setup floor of section 10.7 at SS, where an RVT gate and its
wire would not fit, so the register, an inverter and an AND2 are also given
in LVT. No SLVT cell is added, which keeps the SLVT share at release 1.3's
4.4%. The mix stands in ``flow/spare_mix.tsv``, which the stage and the own
checks read.

14.3 Count and free area
------------------------

Release 1.3 places 67,090 standard cells, taps, decoupling cells and fill
aside. The 37 clusters hold 703 cells, 1.05% of them, against the limit of
2% (1,341 cells). Spares may only take the sites of fill and decoupling
cells (class CORE SPACER), which give way and are put back around the new
cells. The free area of release 1.3 by region, from west to east, is listed
below with what the spares take of it (``spare_sites.py``, run with the
stage).

=========== ============== ============ ========== ======== ==========
Region      West edge (um) Free (um2)   Spares     Clusters Registers
                                        (um2)
=========== ============== ============ ========== ======== ==========
West        0              6,815.3      12.3       5        2,522
Middle      120            6,102.1      34.9       15       4,074
Crossbar    240            5,456.5      29.2       11       3,969
East        320            6,313.5      14.8       6        1,571
=========== ============== ============ ========== ======== ==========

The spares take 91.2 um2 of 24,687 um2, so the count fits without moving a
cell. The west region holds the capture buffer, the middle the scheduler and
the processing elements, the crossbar region the factor store's crossbar
and, at its south end, the configuration port, and the east region the
flush unit, the weight history and the weight port. Registers and clock
gates are counted at their origins.

14.4 Reach and pitch
--------------------

A one-gate fix through a cluster at distance d takes d of wire from the
existing driver to the spare and d back to a register's D pin. The delay
that it adds at SS was computed by ``scripts/spare_pitch.py`` from the slow
Liberty tables and the platform's wire estimate for M2 to M5 (32.3 ohm/um,
0.173 fF/um), with a BUFx2 as the existing driver and a 20 ps input slew.

=========== ================== ==================
Distance    AND2x2, RVT (ps)   AND2x2, LVT (ps)
=========== ================== ==================
10 um       40.8               32.7
20 um       53.1               43.9
30 um       66.1               55.7
40 um       80.9               68.4
60 um       115.3              100.5
=========== ================== ==================

The gate itself costs about 30 ps. Up to 30 um the wire adds about 1.3 ps a
um, and beyond it the wire's own RC grows with the square of the length.
The reach is therefore 30 um, Manhattan, from a register's or clock gate's
origin to the centre of a complete cluster. A fix at full reach then costs
66 ps in RVT, about 7% of the period, and 56 ps in LVT. A fix on the
processing elements' paths must use the nearest cluster's LVT cells, or go
on a path with more slack. For a diamond of 30 um the ideal cluster pitch is
42 um (one cluster for each 1,800 um2 of register area).

The stage chooses the centres by a greedy cover. Candidates lie on a 3 um
grid wherever the free area within 4 um and four rows holds the cluster
twice over. The candidate that reaches most of the registers not yet
reached, within 28 um, is taken first, and the 2 um margin allows for the
cluster's centre moving when its cells are packed. Each cluster's cells are
then packed, widest first, into the free sites nearest its centre. A site
is refused where a spare's own M1 or M2 shapes would come within 0.036 um
of a start wire, or where an input pin has no M2 landing clear of the start
wires. SDFHx1 and XOR2x1 have M2 shapes, and without the check they shorted
start wires in a trial of the stage.

With 37 clusters every register and clock gate is within reach. In the
record run the largest distance is 28.84 um
(``u_factor_store.g_dbank[1].station[21]``) and the mean 14.71 um
(``make spare-reach``). No register is listed as beyond reach, so the
stage's list of exceptions, ``flow/spare_far.tsv``, is empty.

14.5 Tie-off
------------

Every spare input is held by a tie cell of its own cluster. The registers,
inverters, the buffer and the OR, NOR and XOR gates are tied low, and the
AND, NAND, AO and OA gates high. The low tie net reaches 25 inputs and the
high one 17, which keeps both nets short.
Outputs are left open. The registers' clock pins are tied low, off the
clock tree, and their scan inputs and scan enables are tied low too, so
that the tree, its insertion delay and its skew do not change (section
14.8). The spare registers are on no scan chain.

A fix that uses a spare register first cuts the register's CLK pin off the
low tie net, by removing the tie wire's segment and via to that pin. It
then joins the pin to the nearest ungated leaf net of the tree
(``clknet_leaf_*``), as release 1.2's patch joined its new register. The
register's clock pin adds 0.45 fF (SS Liberty) and the new wire's
capacitance to the leaf, and the leaf's arrival must be timed again. D and the other inputs are joined the same way, and SE stays
low unless the register is meant to join a chain.

The spare cells cannot be tested by scan. Their inputs are constant and
their outputs drive nothing, so each of their 2,257 pins (61 a cluster)
carries two stuck-at faults that no pattern can detect: 4,514 of about
524,000 faults in the block, or 0.86%. The project runs no test pattern
generation. A pattern generator would class these faults as tied or
unused, and a coverage figure that counts them would be 0.86 points lower.

14.6 Stage
----------

``flow/spares.tcl`` reads release 1.3's final database and queries its rows,
fill cells, registers and wire shapes into a table. ``spare_sites.py``
chooses the sites, the fill cells on them are removed, and the spares and
their tie nets are created. The router rips up neighbouring wires to clear
its own violations, which in a first trial rerouted 67 start nets. The tie
nets are therefore routed in a scratch session (``flow/spare_routes.tcl``).
Every start net within 5 um of a cluster is turned into blockages of its
shapes, every start net is made special, and only the tie nets are routed,
on M2 and M3. Their wires are written out as encoder steps and copied into
the stage's database (``flow/spare_wires.tcl``), and fill is put back
around the new cells. The stage is then timed on its DEF as extracted by
``flow/extract.tcl``.

The tie wires use M2 and M3, with V1 and V2. Each V1 lands on an M1 pin,
so M1 gains via enclosures. The sign-off holds M4 to M9, V0 and V3 to V9 as
frozen layers. In record run R20 the sign-off counted neither the 724 fill
and decoupling cells that gave way nor the 826 put back in its cell figures
or in ``placement``.

14.7 Sign-off targets
---------------------

The configuration ``nulling_engine_eco4`` keeps release 1.3's limits. The
spare registers are excepted from the frozen clock tree and logic, since the
sign-off counts them as new sinks and new registers though their clocks are
tied low. Its goals are listed below.

=========================== =============== =========================================
Figure                      Bound           Derivation
=========================== =============== =========================================
``cells_added``             703 exactly     37 clusters of 19 cells
``cells_removed``           0
``cells_moved``             0
``cells_resized``           0
``nets_rerouted``           74 exactly      the 74 new tie nets, which the sign-off
                                            counts as rerouted; no start net may
                                            change (``make start-nets``)
``setup_slack_func_SS_ns``  at least 0.015  release 1.3's bar
``hold_slack_ns``           at least        release 1.3's floor
                            0.011665
``power_mw``                at most 159.51  release 1.3's 159.507 mW plus the spares'
                                            leakage at TT, 0.000247 mW, rounded up
=========================== =============== =========================================

The spares' leakage is the sum of their Liberty leakage without a state
condition (``make leakage``): 0.247 uW at TT and 2.740 uW at SS, 0.23% and
0.35% of the standard cells' leakage.

14.8 Clock
----------

The spare registers are not on the tree, so the routed clock report must
give the same insertion and skew at SS before and after the stage, within
0.5 ps. The report leaves the spare registers out and says how many it left.

15. Metal-only fix of release 1.5
=================================

15.1 Change
-----------

Release 1.5 keeps an event that meets its clear. A write of CLEAR_DISCARDED
whose response edge meets a burst discard leaves STATUS.DISCARDED at 1, and a
drop counter whose clear meets a drop reads 1 (interface datasheet, sections
7.2 and 8). The fix is made on release 1.4's routed layout with its spare
cells, so that only metal and via layers change. No cell is added, removed,
moved or resized, and the fill stays as it is.

15.2 Logic difference
---------------------

The equivalence tool compares release 1.4's final netlist with the
synthesis of the new RTL, registers paired by name, clock gates read as
enables and ``scan_en`` held at 0 (``make eco-points``). Spare cells, taps,
fill and the scan outputs are taken out of the final netlist first. Of
52,914 compare points, exactly four differ, each the next state of one
register of the capture buffer. Each differs only when its clear, its event
and no core reset meet, and the new next state is then 1.

=========================================== ========================================== ======================
Register                                    Release 1.4 next state (clock enabled)     Differs when
=========================================== ========================================== ======================
``u_capture_buffer.dropped_pilots[0]``      ``!(reset_core | clear_surplus) & !q``     ``clear_surplus & pilot_surplus & !reset_core``
``u_capture_buffer.early_pilots[0]``        ``!(reset_core | clear_early) & !q``       ``clear_early & pilot_early & !reset_core``
``u_capture_buffer.disabled_pilots[0]``     ``!(reset_core | clear_disabled) & !q``    ``clear_disabled & pilot_disabled & !reset_core``
``u_capture_buffer.burst_discarded``        ``!reset_core & !clear_discarded &         ``clear_discarded & discard_now & !reset_core``
                                            (discard_now | q)``
=========================================== ========================================== ======================

The other bits of the counters do not change, since a clear sets them to 0
in both releases. The clock gates of the counters already open on a clear,
so no enable changes. Every fix therefore has the form ``D = D14 | (clear &
event & !reset_core)``, where ``D14`` is the release 1.4 net at the
register's D pin, which stays as it is and is moved to an input of the fix.

15.3 Gates of the fix
---------------------

The fixes take cells of two clusters. Cluster 027 (centre 291.0 um, 59.4 um)
lies 15 to 22 um from three of the registers and cluster 030 (311.9 um,
44.8 um) 17 um from ``early_pilots[0]``. Each fix is built from the kinds
that its cluster still has free, so that a third cluster is not opened. The
table gives every used spare, the nets on its inputs and the Manhattan
distance from each start net's driver to the cluster. The fix table
``flow/metal_eco.tsv`` holds the same connections and is read by the stage.

================== ==================== ================================================== =========
Register           Spare (cluster 0NN)  Inputs                                             Driver
                                                                                           distance
================== ==================== ================================================== =========
dropped_pilots[0]  027 ``nor2_r_0``     A ``!clear_surplus`` (QN), B ``reset_core``        15.5, 15.1 um
                                        (``net3294``)
\                  027 ``and2_r_0``     A ``_032339_`` (valid & enable & !quiet),           11.7, 20.4 um
                                        B ``_016955_`` (``count_now[4]``)
\                  027 ``ao21_r_0``     A1 NOR2, A2 AND2, B ``D14`` (``_032848_``);        16.0 um
                                        drives D
disabled_pilots[0] 027 ``inv_r_0``      A ``!clear_disabled`` (QN)                          15.1 um
\                  027 ``oa211_r_0``    A1, A2 INV, B ``!reset_core`` (``net4083``), C      9.6, 19.6 um
                                        ``!capture_enable`` (QN)
\                  027 ``ao22_r_0``     A1 OA211, A2 ``pilot_valid_q`` (``_021950_``),      12.2, 16.4 um
                                        B1 ``D14`` (``_032863_``), B2 stays high; drives D
burst_discarded    027 ``inv_r_1``      A ``!clear_discarded`` (QN)                         21.0 um
\                  027 ``and2_l_0``     A INV, B ``discard_now`` (``net7388``)              24.6 um
\                  027 ``nand2_r_0``    A AND2, B ``!reset_core`` (``net4083``)             9.6 um
\                  027 ``inv_l_0``      A NAND2                                             
\                  027 ``or2_r_0``      A ``D14`` (``_054996_``), B INV; drives D           22.5 um
early_pilots[0]    030 ``nor2_r_0``     A ``!clear_early`` (QN), B ``reset_core``           25.5, 12.3 um
                                        (``net6328``)
\                  030 ``ao21_r_0``     A1 NOR2, A2 ``pilot_early`` (``_032340_``),         24.5, 14.2 um
                                        B ``D14`` (``_032831_``); drives D
================== ==================== ================================================== =========

The clears, ``capture_enable`` and ``D14`` are found by the registers' RTL
names (QN and D pins). The event terms and the reset have no register of
their own here. They are named by their nets in release 1.4's netlist, and
the final proof against the RTL shows that each carries the function given.
``pilot_disabled`` is built from its two terms, and ``pilot_surplus`` from
the AND3 of the valid, enable and quiet terms and ``count_now[4]``. No
start cell loses its last load, since each ``D14`` net now drives the fix.

The reset is taken from leaves of its buffer tree that drive only paths
with slack, not from its root. In the first trial of the stage (run R22)
the fixes tapped the reset register's QN and the inverter after it
(``net3841``). Both lie on the reset tree's path to the scheduler, which had
28.1 ps of setup slack at SS, and the added loads and wire made it -96.4 ps
at ``u_scheduler.slot[3]``. The leaves ``net3294`` and ``net6328``
(``reset_core``) and ``net4083`` (``!reset_core``) have 240.6, 258.7 and
271.0 ps of setup slack on their own paths in release 1.4. For the same
reason ``discard_now`` is taken from its buffered copy ``net7388``, which
drives only ``burst_discarded`` (226.7 ps), and not from the AND3 output
``_045916_``, whose paths have 51.5 ps.

15.4 Timing
-----------

The slack at the four D pins in release 1.4, on its final layout as the
sign-off extracts it, is given below. The fix adds at most five gates and
two wires of up to 33 um on a path. By the pitch table of section 14.4, a
gate and 30 um of wire take about 66 ps at SS, so the longest path of the
fix (clear register, five gates of cluster 027, the wire back to
``burst_discarded``) takes about 250 ps, against 226.7 ps of slack on that
register's present worst path and 909 ps of period. A path from a clear
register starts at a register beside the block's configuration port and ends
in the capture buffer within 50 um, so it is far from the setup floor of
19.1 ps. Every path through the fix is longer than the one that it
replaces, so hold slack at these pins can only grow, and no delay cell is
needed. The tapped nets gain one or two loads and are rerouted, so the
paths that they already drive are timed again after the stage; the stage
report and the sign-off judge them.

=================================== =============== ==============
Endpoint (D pin)                    Setup at SS     Hold at FF
=================================== =============== ==============
``dropped_pilots[0]``               412.9 ps        55.8 ps
``disabled_pilots[0]``              413.7 ps        58.2 ps
``early_pilots[0]``                 406.5 ps        57.8 ps
``burst_discarded``                 226.7 ps        43.8 ps
=================================== =============== ==============

15.5 Layers and changed nets
----------------------------

The changed nets are routed on M2 to M6, as the start nets that they
replace were (the tapped net ``_032339_`` reaches M6). Their V1 vias land on M1 pins, and the router's pin access patches
on M1 change with them. The fix therefore writes M1 to M6 and V1 to V5,
and holds M7 to M9, V0 and V6 to V9. The nets that change are listed in
``flow/metal_eco_nets.tsv``:

- 13 new nets, the outputs of the 13 used spares;
- 13 tapped start nets, which gain the fix's inputs (the four clears' QN,
  three leaves of the reset tree, ``capture_enable``'s QN,
  ``pilot_valid_q``, the valid, enable and quiet AND3, ``count_now[4]``,
  ``pilot_early`` and ``discard_now``);
- the four ``D14`` nets, which move from the D pins to the fix;
- the four tie nets of clusters 027 and 030, whose inputs move off;
- ``scan_en``, whose one scan enable on the port net moves to the tree net
  ``net161`` of its neighbours (section 12), and ``net161``.

These 36 nets are the ``nets_rerouted`` goal. Each changed start net loses
its wire and is routed whole again, but ``scan_en``, whose trunk runs on M7.
It keeps its wire less the branch to the moved pin, cut below its M6-M7 via
(``flow/metal_eco_trim.tsv``).

15.6 Stage
----------

``flow/metal_eco.tcl`` reads release 1.4's final database and the fix
table, resolves every source before the first edit, checks that each spare
input is on its cluster's tie net and each spare output open, moves the
pins, and removes the wires of the changed nets. The changed nets are then
routed in a scratch session (``flow/metal_eco_routes.tcl``) in which every
other net is made special, so that the router keeps its wires and routes
around them. Their wires are copied into the edited database
(``flow/metal_eco_wires.tcl``), the router's rule check runs on the result
and fails the stage on any violation, and the stage is timed on its DEF as
the sign-off extracts it. Unlike the spare stage, no wire is turned into a
blockage: in trial R22 the blockages left two end-of-line keep-out
violations on M2 between ``_009975_`` and ``_034697_`` in the final layout,
which the router could not clear against a blockage. ``make
start-nets`` shows that the listed nets, and only they, changed.

15.7 Sign-off targets
---------------------

The configuration ``nulling_engine_eco5`` keeps the limits of release 1.4.
Its frozen items are the ports, pins, pin order, outline, placement, base
layers and clock tree, and the layers M7 to M9, V0 and V6 to V9. Its goals
are listed below.

=========================== =============== =========================================
Figure                      Bound           Derivation
=========================== =============== =========================================
``cells_added``             0
``cells_removed``           0
``cells_moved``             0
``cells_resized``           0
``nets_rerouted``           36 exactly      section 15.5
``setup_slack_func_SS_ns``  at least 0.015  release 1.4's bar
``hold_slack_ns``           at least        release 1.4's floor
                            0.011665
``power_mw``                at most 159.51  release 1.4's bound, unless the fix's
                                            own switching derives a higher one
                                            (section 15.8)
=========================== =============== =========================================

15.8 Power of the fix
---------------------

The fix adds 13 switching cells and about 400 um of wire on the changed
nets. Every tapped net but the clears toggles with the pilot stream. A bound
on its own switching power at TT takes every changed net at one transition
a cycle with the wire capacitance of section 14.4 (0.173 fF/um) and the
cells' input pins: about 75 fF, so 0.5 x 75 fF x (0.7 V)^2 x 1.1 GHz =
0.020 mW, and the cells' internal energy at most as much again. Release
1.4's 159.508 mW plus 0.040 mW rounds up to 159.55 mW. The goal stays at
159.51 mW unless the measured power of the fixed layout exceeds it, in
which case it is raised to the figure measured, rounded up to the next
0.01 mW, and never above 159.55 mW.

15.9 Reach after the fix
------------------------

Clusters 027 and 030 are no longer complete. Every register and clock gate
whose nearest complete cluster is then beyond 30 um is listed with its
distance and the reason in ``flow/spare_far_1.5.tsv``, and ``make spare-reach``
gives, for each register of the capture buffer, the distance to the nearest
unused spare of each kind.

16. 1.25 GHz grade (release 2.0)
================================

16.1 Targets
------------

Release 2.0 is the nulling engine for a chip variant clocked at 1.25 GHz. It
keeps release 1.5's function, ports, outline, pin order and macro placement,
so that it drops into the same chip floorplan. Every limit of this
specification holds in the same units, with the functional period at 800 ps
in place of 909 ps and the SRAM estimates for the IR drop and power scaled to
the new clock. The items that differ are listed below. The grade's limits
file equals the specification's item by item but for these three, which
``make limits-compare`` shows.

===================================== ================ ================
Item                                  1.1 GHz grade    1.25 GHz grade
===================================== ================ ================
Functional period at SS               909 ps           800 ps
SRAM estimate, ``fakeram7_64x256``    2.5 mW           2.85 mW
SRAM estimate, ``fakeregfile_128x64`` 1.2 mW           1.37 mW
===================================== ================ ================

The cycle bounds stay in cycles (re-estimate 24,000, read-modify-write 10,
restore 5, boundary row-to-row latency 28). Uncertainty, derates, corners,
port budgets in ps, the scan shift at 100 MHz, the clock insertion and skew
limits, the SLVT share and the planned cell count are unchanged. The port
budgets keep their absolute values, which leaves the block 109 ps less inside
each port path.

16.2 Stage budget
-----------------

At 800 ps a stage has the time below for its logic and wire, counted as in
section 13.7.

============================================================= ===========
Item                                                          Time
============================================================= ===========
Period                                                        800 ps
Setup uncertainty                                             -30 ps
Clock to output, ``DFFHQNx1`` LVT                             -72 ps
Setup time                                                    -20 ps
Local skew                                                    -40 ps
5% derate on the path                                         -40 ps
Left for logic and wire                                       598 ps
============================================================= ===========

Release 1.0's worst stages at 909 ps arrived 790 to 824 ps after the
launching edge with the cell mix that synthesis chose for that period, so a
cell mix and sizing for 800 ps must find about 110 ps on them. The SRAM
read stage keeps 218 ps of access (estimate), which leaves about 440 ps for
the wire to its station.

16.3 Trial netlist and placement
--------------------------------

Release 1.5's RTL was synthesized unchanged at 800 ps, with scan flops,
clock gates, the 5% derates and the uncertainty in, and placed on release
1.5's floorplan (``make RELEASE=2.0-flow place``). Synthesis chose more LVT
and SLVT cells and larger drives (55,346 cells against 52,936, of which 9.6%
SLVT against 4.4%), with the same 11,745 registers. The placed setup slack
at SS under ideal clocks is given below by path class (``make RELEASE=2.0-flow
path-classes``). No endpoint of any class lies below 0 ps.

============== ========== ========== ====== ======== ==============================================
Class          Worst ps   Endpoints  < 0    < -40    Worst path
============== ========== ========== ====== ======== ==============================================
PE arithmetic  +3.8       6,641      0      0        ``u_boundary_pe.x_norm_im_2`` to ``dx_high_im_3``
Reset          +256.7     328        0      0        ``u_reset_sync.reset_core`` to the history's
                                                     valid bits
Gate enables   +68.3      332        0      0        capture buffer drop counter to its gate
Scheduler      +53.2      7,209      0      0        ``pool`` to ``ahead_pool``
Crossbar       +188.7     1,516      0      0        ``u_scheduler.r_read_bank`` to the request
                                                     station
SRAM reads     +450.0     360        0      0        R4 read data to its read station
Ports          +85.0      603        0      0        ``pilot_subband`` to its input register
Other          +66.3      10,869     0      0        history configuration read
============== ========== ========== ====== ======== ==============================================

The whole grade then closed in the flow with the RTL unchanged (section
16.7), so no register rank is added. LAT_INTERNAL, LAT_DIAG and
LAT_BOUNDARY keep their values of 5, 5 and 14, and the RTL, the reverse
patches of releases 1.0 to 1.4 and the RTL checksums of those releases do
not change. One RTL serves both grades without a define, and release 1.5's
final netlist stays equal to it.

16.4 Cycle budgets
------------------

The pipeline depths do not change, so the cycle budgets of sections 5 and
13 hold as they are. They are listed below with the row-1 boundary lead at
two internal PEs. At two internal PEs a job advances one row every two
beats, so its row-1 boundary operation has two beats (28 cycles) between its
operand and the first row-1 operation, and the scheduler's elaboration check
holds every row hold against LANES beats.

============================================= ============== =========== =======
Budget                                        Release 2.0    Plan        Limit
============================================= ============== =========== =======
Factor and diagonal read-modify-write          8 cycles       9           10
Boundary row-to-row latency                    22 cycles      26          28
Row-1 boundary lead, LAT_BOUNDARY + 3          17 cycles      20          28
Re-estimate after the last pilot               20,861 cycles  20,865      24,000
Strobe to first restored word                  3 cycles       3           5
============================================= ============== =========== =======

The row buffers, the bank rotation and the next access to a factor entry
are those of sections 5.3 and 5.4, since no latency moves. At 800 ps the
re-estimate takes 16.69 us and the quiet time of section 6.3 16.50 us.

16.5 SRAM clock pins
--------------------

The Liberty views of ``fakeram7_64x256`` and ``fakeregfile_128x64`` give a
minimum period of 0.157 ns on every clock pin and no minimum pulse width, so
800 ps is far inside them. The views are typical only, and the figures that
rest on them stay estimates.

16.6 Cells and utilization
--------------------------

The cells of the grade are built up from release 1.5's counts below. The
final count holds the flow's repair buffers, the hold buffers, the taps and
the spare cells of section 14, of which the grade has 855 in 45 clusters
(section 16.7).

=================================== ============= ============= =====================
Item                                Release 1.5   Release 2.0   Difference
=================================== ============= ============= =====================
Registers                           11,745        11,745        0
Cells after synthesis               52,936        55,346        +2,410 (sizing, flavour)
Cells after the flow                67,090        67,328        +238
Cells with the spare cells          67,793        68,183        +390
SLVT cells at the end               4.4%          6.6%          +2.2 points
Utilization of the fixed core       53.89%        54.02%        +0.13 points
=================================== ============= ============= =====================

16.7 Layout steps
-----------------

The grade is built anew from its synthesis at 800 ps on release 1.5's
floorplan scripts: the same core size, macro placement, grid and clock
trunk, with every signal pin placed where release 1.5's final layout has it
(the pin placer's choice within a region follows the netlist, so the pins
are read from that DEF). Placement, clock tree, routing and the ECO stage
then run as in release 1.0 (``RELEASE=2.0-flow``), the threshold-voltage
swap of section 10.8 runs on the routed layout (``RELEASE=2.0-swap``), and
the spare cells of section 14 are added to the swapped layout
(``RELEASE=2.0``), with clusters chosen again for the new placement. The
swap's setup floor is 5 ps and its hold floor 10 ps, since the grade has no
setup bar above zero and the flow's slack lay within 0.5 ps of the
sign-off's at the worst endpoints of release 1.4. The cluster centres are
chosen for 24 um of reach (a margin of 6 um), because packing beside the
capture SRAMs spread clusters over up to 24 um of row at the 2 um margin of
release 1.4. That gives 45 clusters of 855 cells (1.25% of the cells, limit
2%), with every register and clock gate within 28.05 um of one.

The flow's worst slack at SS after each step is listed below, on the
placement's estimate, then the tree's, the router's extraction and, from
the swap on, the extraction as the sign-off makes it.

================================ ============ =========== ============
Step                             Setup ps     Hold ps     SLVT cells
================================ ============ =========== ============
Placement (ideal clocks)         +3.8         -6.0        9.6% synth.
Clock tree                       +20.4        +10.0
Routing                          +9.7         +10.0
ECO on the routed layout         +9.9         +12.1       17.6%
Threshold-voltage swap           +5.0         +12.2       6.7%
Spare cells                      +3.3         +12.2       6.6%
================================ ============ =========== ============

16.8 SLVT plan
--------------

Synthesis and the flow's repair choose SLVT where a path needs it, and the
swap then takes every cell with slack to spare to RVT, or else LVT, one at
a time above its floors. The plan was at most 20% SLVT. The flow left 17.6%
(11,880 cells) before the swap and 6.6% (4,510) at the end, against the
limit of 35%. The standard-cell leakage of the final netlists from the
Liberty of each corner (``scripts/leakage_corners.py``, release 2.0 with its
spare cells) is listed below.

============================== ============ ============
Netlist                        SS, uW       TT, uW
============================== ============ ============
Release 1.2                    1,159.4      167.8
Release 1.5                    786.6        107.3
Release 2.0 before the swap    1,535.1      230.0
Release 2.0                    942.3        131.5
============================== ============ ============

The swap took 38.8% of the grade's leakage at SS. The grade ends 18.7%
below release 1.2 and 19.8% above release 1.5, whose period is longer.

16.9 Power and IR drop
----------------------

Power scales with the clock at the same activity per cycle, so release
1.5's 159.5 mW on the workload becomes about 181 mW at 1.25 GHz, and about
185 mW with the SRAM estimates scaled. The static IR drop scales with the
current, from 1.61% to about 1.9% against the limit of 3%. The sign-off
measured 181.08 mW and 1.88% (13.2 mV) on the workload (record run R26), and both
rest on the typical-only SRAM views, so they are estimates.

17. Compact outline (release 3.0)
=================================

17.1 Targets
------------

Release 3.0 is release 1.5's nulling engine on a smaller die. It keeps the
RTL, function, ports, pin order, clock pin corner and 21 macros of release
1.5 at 1.1 GHz, and is synthesized, placed and routed anew on a 3:1 outline
of at most 80% of release 1.5's die area. Every limit of this specification
holds as for release 1.5, with the die-area goal lowered as listed below.
The release's limits file equals the specification's item by item but for
that goal, which ``make limits-compare`` shows.

=================================== ============================== ==============================
Item                                Release 1.5                    Release 3.0
=================================== ============================== ==============================
Die area, sign-off goal             at most 61,126 um2             at most 48,900 um2
Outline                             3:1, from 50% starting         3:1, core fixed by size
                                    utilization                    (section 17.2)
Setup at SS after the swap          15 ps, held by the swap floor  15 ps, held by the swap floor
                                                                   and by the sign-off goal
                                                                   ``setup_slack_func_SS_ns``
                                                                   of at least 0.015
=================================== ============================== ==============================

The period, uncertainty, corners, port budgets, scan shift, clock insertion
and skew limits, routing layers, SLVT share, IR-drop limit with its SRAM
estimates, cycle bounds and planned cell count are unchanged. The sign-off
configuration freezes the ports and the pin order against release 1.5's
final DEF, since the outline, the pin positions and the macro positions
change by design.

17.2 Size
---------

Synthesis of release 1.5's RTL at 909 ps gives release 1.5's netlist again,
52,936 cells with 7,983 um2 of cell area, and the 21 macros take 21,201 um2.
The core is fixed by size and not by a utilization, because the floorplan
rounds a utilization up to whole row pairs. It is the largest 3:1 core of
whole row pairs whose die, with release 1.5's margin of 2.16 um, stays
within the goal. With 231 row pairs of 0.54 um the core is 124.74 um high
and 374.22 um long, exactly 6,930 sites of 0.054 um. One row pair more gives
a die of 380.16 um by 129.60 um (49,269 um2), over the goal. The sizes of
both releases are listed below.

=================================== ======================== ========================
Item                                Release 1.5              Release 3.0
=================================== ======================== ========================
Standard cells after synthesis      52,936                   52,936
Cell area after synthesis           7,983 um2                7,983 um2
12 ``fakeram7_64x256``              18,673 um2               18,673 um2
9 ``fakeregfile_128x64``            2,528 um2                2,528 um2
Core                                419.634 x 139.860 um     374.220 x 124.740 um
Core area                           58,690 um2               46,680 um2
Row pairs of 0.54 um                259                      231
Sites of 0.054 um in a row          7,771                    6,930
Die                                 423.954 x 144.180 um     378.540 x 129.060 um
Die area                            61,126 um2               48,854 um2
Starting utilization                49.7%                    62.5%
Utilization after placement         52.2%                    65.6%
Final utilization                   53.89%                   67.45%
Standard cells at the end           67,793                   66,518
=================================== ======================== ========================

Utilization counts cells, taps and macros over the core. The placed figures
are the target check's (``make checks``) on release 1.0's placement and on
the placement of 3.0-flow. The routed 3.0-flow layout holds 31,379 um2
(67.2%) before the swap and the spare cells. The die is 79.9% of release
1.5's.

17.3 Macro columns and regions
------------------------------

The macros keep their groups, their west-to-east order, their rows against
the north and south core edges and their orientations (section 8.3). Their
spans are set in um from the core's west edge instead of shares of the
length, as listed below.

======== ============= ============== ================= =================================
Group    Macros        Columns        Span (um)         Gaps
======== ============= ============== ================= =================================
Capture  C0 to C7      4 of 33.25 um  2.16 to 177.28    18.9 um channels between facing
                                                        columns, 4.32 um between the backs
                                                        of the C2 and C4 columns
Factor   R0 to R6,     5 of 8.36 um   200.00 to 284.00  9.72 um channels, 6.52 um between
         D0, D1                                         backs, as in release 1.5
History  H0 to H3      2 of 33.25 um  293.63 to 374.17  14.04 um channel, east column
                                                        50 nm inside the core's east edge
======== ============= ============== ================= =================================

Each macro is then moved west by less than one M5 pitch (48 nm), so that the
M4 pin column at its edge lies midway between two M5 tracks. Release 1.5
moved only macros whose pins face east, and only where a track ran through
the pin column. Section 17.4 gives the reason. The capture columns start
2.16 um from the core's west edge, so release 1.5's west strip of 16 um is
not kept, and the pilot input registers were placed at the west end of the
capture spine (x 9.2 to 20.7 um).

The placeable area of each region, without the macros and their 1.08 um
halos, and the cell area that the placement of trial 5 put there are listed
below (``make RELEASE=3.0-flow floorplan-trial``). Boxes are in die
coordinates. The last column gives the density of release 1.0's placement on
release 1.5's floorplan, from the same script.

=============== =========================== =========== ========== ========= ===========
Region          Box (um)                    Placeable   Cells      Density   Release 1.5
                                            (um2)       (um2)                floorplan
=============== =========================== =========== ========== ========= ===========
West strip      2.2 to 4.3 x full height    163         3          1.6%      0.8%
Capture         4.3 to 179.4 x full height  8,488       3,572      42.1%     28.9%
Capture spine   4.3 to 179.4 x 49.0 to 80.1 5,150       2,606      50.6%     38.0%
Processing      179.4 to 295.7 x full       11,019      4,641      42.1%     29.3%
                height
Factor spine    179.4 to 295.7 x 35.8 to    6,528       3,323      50.9%     39.2%
                93.3
History         295.7 to 376.4 x full       3,477       992        28.5%     20.5%
                height
Block           2.2 to 376.4 x 2.2 to 126.9 23,146      9,207      39.8%     26.2%
=============== =========================== =========== ========== ========= ===========

The processing region holds the scheduler, the PEs, the factor store and the
flush unit. The plan counted about 6,500 um2 of cells there, which would
have filled about 57% of its placeable area, near the placement density of
0.62. The placement put 4,641 um2 there (5,125 um2 on release 1.5's
floorplan) and 475 um2 more than on release 1.5's floorplan into the capture
region. The processing region therefore stands at 42.1% and its spine at
50.9%, and the fallback of the plan (the scheduler in the capture spine) was
not needed. The spines between the macro rows are 31.1 um high in the
capture and history regions and 57.5 um between the register-file rows.

17.4 Floorplan trials
---------------------

The channel widths were chosen from five trials, each placed by the flow of
3.0-flow (``make RELEASE=3.0-flow place path-classes floorplan-trial``) and,
from trial 2 on, routed. A trial was judged on the placed setup slack of the
PE arithmetic, which was the worst path class in every trial, on the gcell
edges over the global router's adjusted capacity after its last pass, and on
the detailed router's violations. The trials are listed below, with spans in
um from the core's west edge.

===== ========== =============== ================= ========= ========== ======== ===========
Trial Capture    Capture span    Factor span       PE worst  Endpoints  Edges    Route
      channels                   (backs)           slack ps  below 0 ps over     violations
===== ========== =============== ================= ========= ========== ======== ===========
1     16.2       4.32 to 174.04  204 to 282 (3.52) +11.5     0          108      not routed
2     21.6       2.16 to 182.68  208 to 284 (2.52) -15.0     6          98       819
3     21.6       2.16 to 182.68  198 to 282 (6.52) -49.5     52         363      0
4     18.9       2.16 to 177.28  200 to 284 (6.52) -0.8      3          127      577
5     18.9       2.16 to 177.28  200 to 284 (6.52) -9.3      2          67       0
===== ========== =============== ================= ========= ========== ======== ===========

With release 1.5's capture channels of 16.2 um (trial 1) the overflow
gathered at the mouths of the capture channels in the spine and at the pin
edge of C4 and C5. Channels of 21.6 um cleared the mouths but took the room
that the processing region's placed slack needed, and with the register-file
backs at release 1.5's 6.52 um (trial 3) ten endpoints fell below -40 ps.
Channels of 18.9 um kept the mouths clear with the factor span of release
1.5's gaps (trial 4). No trial overflowed an edge without free tracks.

Trials 2 and 4 left 819 and 577 violations after the detailed router's last
pass, all at the pins of register-file columns (two in trial 2, one in trial
4), mostly spacing and shorts on M4 and end-of-line rules on M4 and M5. In
each of those columns an M5 track ran through the middle of the pins (the
pin 24 nm wide, the track 12 nm in from its edge). The router dropped vias
onto the pins from that track, and their enclosures broke the end-of-line
rules against the macro's own M4 supply stripes 24 nm away. Release 1.5's
west-facing columns lay 6 and 11 nm off a track and routed clean. Trial 5 is
trial 4 with the pin column of every macro centred between two M5 tracks.

Trial 5 was chosen. It leaves two endpoints of the PE arithmetic below 0 ps
at placement under ideal clocks, none below -40 ps, and its global route
overflows 67 gcell edges (28 for release 1.0's placement on release 1.5's
floorplan). Of these, 65 are horizontal and 51 on M6. Sixty lie at the pin
edge of C4 and C5, where the wide write-data bus turns over the SRAMs on M6,
and seven at the pin edge of C2 and C3 in the spine. The detailed router
left no violation, and the routed layout has +20.3 ps of setup slack and
+10.0 ps of hold slack in the flow (section 17.9).

The congestion maps of the first and the chosen floorplan are shown below,
drawn from the global router's congestion report by
``scripts/congestion_map.py`` (``python3 scripts/congestion_map.py
build/release-3.0-flow/place/place.def
build/release-3.0-flow/checks/floorplan_trial_congestion.rpt PICTURE --lef
MACRO_LEFS``), with the macros in grey, horizontal overflow in red and
vertical overflow in blue.

.. figure:: congestion_trial1.png
   :alt: Global-route congestion of trial 1

   Trial 1: 108 gcell edges over the adjusted capacity, at the mouths of the
   capture channels and along the pin edge of C4 and C5.

.. figure:: congestion_trial5.png
   :alt: Global-route congestion of trial 5

   Trial 5, chosen: 67 gcell edges, 60 of them along the pin edge of C4 and
   C5.

17.5 Pins
---------

Release 1.5's east and north pins lie outside the new die, so the pins
cannot be copied from its layout. The floorplan stage reads the order of
every edge from release 1.5's final DEF and places each edge as one ordered
run on the same layer, with the pins of a bus packed two tracks apart (0.096
um). It then reads the order of every edge back from the database and fails
if it differs. The edges are listed below, with positions in die coordinates
along the edge, and the Nulling engine integration notes, section 9.2, give
every pin.

====== ========================================= ===== ===== ===================== ==============================
Edge   Ports                                     Pins  Layer Span (um)             Position
====== ========================================= ===== ===== ===================== ==============================
West   ``rst_n``, ``clk``                        2     M4    3.852 and 3.948       As in release 1.5
West   ``pilot_valid``, ``pilot_subband``,       262   M4    52.044 to 77.100      Centred on the core's middle
       ``pilot_data``
East   ``weight_valid``, ``weight_beam``,        233   M4    53.436 to 75.708      Centred between the history
       ``weight_subband``, ``weight_data``                                         rows
South  ``cfg_in_*``, ``cfg_out_*``               68    M5    187.596 to 194.028    Centred between the capture
                                                                                   and factor spans
South  ``beam_strobe``, ``beam_index``           4     M5    331.068 to 331.356    From 2 um east of the west
                                                                                   history column
North  ``scan_in[k]``, ``scan_out[k]``,          17    M5    3.084 to 331.164      Release 1.5's share of the
       ``scan_en``                                                                 edge
====== ========================================= ===== ===== ===================== ==============================

The pilot pins take 25.1 um of the 129.06 um west edge, and the weight pins
22.3 um of the east edge.

17.6 Power grid and IR drop
---------------------------

The grid keeps release 1.5's layers and straps: M1 and M2 rails, M5 and M6
straps at 5.4 um, M7 and M8 at 10.8 um, M9 at 21.6 um and M5 at 2.7 um over
every macro. The power stays that of release 1.5 on 80% of its die area, so
the density rises from 2.61 to 3.27 W/mm2 at release 1.5's 159.5 mW on the
workload.

``make ir-trial`` (``scripts/ir_trial.tcl``) estimates the static drop of a
placed database at the typical corner (0.70 V), fed at the M9 pins. The
macros draw their Liberty power plus the SRAM estimates of section 10.1, and
the standard cells take one toggle rate scaled so that the block draws
release 1.5's 159.51 mW. The estimates are listed below.

=================================================== ========== ======
Placement                                           Drop       Rail
=================================================== ========== ======
Release 1.0's placement on release 1.5's floorplan  2.02%      VSS
Trial 1                                             2.50%      VDD
Trial 2                                             2.42%      VDD
Trial 5                                             2.36%      VDD
Trial 1 with M6 straps at 3.24 um                   1.54%      VDD
=================================================== ========== ======

The worst drop of trial 5 lies at R2, a register file of the factor store
between M7 strap pairs. M6 straps at 3.24 um would take 20.7% of M6 instead
of 12.4%, and M6 carries most of the global route's overflow (section 17.4),
so the pitch stays 5.4 um. On release 1.0's placement the estimate reads
0.41 points above release 1.5's sign-off (1.61%), so the sign-off of trial
5's layout is expected near 1.9 to 2.0%, against the limit of 3%. The
sign-off of record run R30 measured 1.40% (9.83 mV), below both, since the
estimate takes one toggle rate for every net. Both figures rest on the
typical-only SRAM views, so they are estimates.

17.7 Clocking
-------------

The clock pin stays at the southwest corner and the tree is built as for
release 1.5 (section 9). The trunk runs north from the pin on M7 into the
spine and east along it on M6. The farthest register is a weight output
register at the east end of the spine (``u_weight_history.weight_data[207]``
at x 373.4 um, y 72.4 um in the 3.0-flow placement), 442 um from the pin in
Manhattan distance, and the die's far corner is 507.6 um from it. With about
70 um less trunk than release 1.5's 510 um, the sum of section 13.6 loses
about 5 ps of trunk wire, and 28 ps more if the trunk needs one repeater
fewer. The estimate therefore lies between about 300 and 325 ps with the
derate, against the limit of 350 ps.

The clock report of the flow measured the placed tree of 3.0-flow at each
corner as listed below, with release 1.5's trees for comparison (placed tree
of run R7, routed tree of release 1.5's final layout, DEF e1b67aba). Columns
are as in section 13.6.

=================== ========= ========= ========= =========== ======== =============== ============
Tree                Corner    Early ps  Mean ps   Latest ps   Skew ps  Port spread ps  Macros ps
=================== ========= ========= ========= =========== ======== =============== ============
3.0-flow, placed    Slow      235.9     270.6     305.8       28.7     14.0            -36 to -1
3.0-flow, placed    Typical   182.5     210.2     239.9       25.8     11.5            -29 to -2
3.0-flow, placed    Fast      155.2     179.2     206.8       25.2     10.2            -26 to -4
Release 1.5, placed Slow      240.7     276.8     323.8       41.3     13.3            -19 to 16
Release 1.5, routed Slow      217.6     256.2     307.8       50.8     13.7            -16 to 22
=================== ========= ========= ========= =========== ======== =============== ============

The routed trunk of 3.0-flow has 151.3 um on M6 and 61.5 um on M7 at the
wide rule (``scripts/trunk_layers.py``), against 198.7 um and 57.6 um in
release 1.5. The routed tree of release 3.0 reaches 289.0 ps of
insertion with 30.9 ps of skew at the slow corner
(``make RELEASE=3.0 clock-final``, record run).

17.8 Buses
----------

The RTL, and so the stations of every bus, are release 1.5's (Nulling engine
bus plan, sections 2 to 5). The read-modify-write therefore stays at 8
cycles, the restore at 3 and the re-estimate at 20,861 on the RTL. The buses
are shorter or longer with their regions. The estimates below scale the
median routed lengths of run R7, which release 1.5's layout keeps outside
its ECO nets, by the length of the region that each bus runs through. The
capture span grows from 172 to 175 um, the processing region shrinks from
147 to 116 um and the history from 84 to 81 um. The scaling leaves out the
lower core (124.74 against 139.86 um), which shortens the north-south
segments.

================ =========== ============ ======= ========= ========= ============ ============
Bus              Segments    Region       Scale   R7 um     Estimate  Routed       Routed
                                                            um        median um    longest um
================ =========== ============ ======= ========= ========= ============ ============
Pilot write bus  P1+P2+P3    Capture      1.017   170.6     174       159.7        819.3
Capture read bus C1+C2+C3    Capture      1.017   134.1     136       135.5        264.6
Crossbar         X3+X4 R5    Processing   0.789   165.6     131       183.0        243.1
Weight bus       H1+H2+H3+H4 History      0.964   174.1     168       163.0        293.5
================ =========== ============ ======= ========= ========= ============ ============

A third of the block is 126 um, and every bus stays longer than that, so the
bus plan covers all four. The routed figures are those of
``make RELEASE=3.0 bus-slack`` on the record run. The routed crossbar is
longer than the scaled estimate, so the scaling by region length does not
hold for it. Every segment keeps positive slack (Nulling engine bus plan,
section 9).

17.9 Layout steps
-----------------

The release is built as release 2.0 is (section 16.7), from its own
synthesis at 909 ps. Placement, clock tree, routing and the ECO stage run on
the compact floorplan (``RELEASE=3.0-flow``), the threshold-voltage swap of
section 10.8 runs on the routed layout (``RELEASE=3.0-swap``), and the spare
cells of section 14 are added to the swapped layout (``RELEASE=3.0``).

The swap's setup floor is the 15 ps bar plus the guard band measured on the
compact layout, and never below release 1.5's 19.1 ps.
``make RELEASE=3.0-swap guard-signoff`` runs the sign-off's slack check on
the routed 3.0-flow layout (setup +32.5 ps at SS, hold +13.4 ps at FF), and
``make RELEASE=3.0-swap guard-band`` compares the flow with it as section
10.7 describes. The differences, flow minus sign-off, are listed below in
ps.

===================== ===================== =============== ===============
Check                 Endpoints             Least           Most
===================== ===================== =============== ===============
Setup at SS           20                    -3.756          -0.064
Hold at FF            20                    -0.010          +0.027
===================== ===================== =============== ===============

The largest setup difference of either sign is 3.756 ps, and 15 ps plus
3.756 ps lies below 19.1 ps, so the setup floor stays 19.1 ps. The hold
floor stays release 1.5's 11.7 ps.

The flow's worst slack after each step is listed below, on the placement's
estimate, then the tree's, the router's extraction and, from the swap on,
the extraction as the sign-off makes it.

================================ ============ ===========
Step                             Setup ps     Hold ps
================================ ============ ===========
Placement (ideal clocks)         -9.3         -6.4
Clock tree                       +20.9        +9.8
Routing                          +20.3        +10.0
ECO on the routed layout         +21.7        +13.8
Threshold-voltage swap           +19.1        +13.2
Spare cells                      +18.7        +13.2
================================ ============ ===========

The sign-off of record run R30 measured +19.17 ps of setup slack at SS,
against its goal of 15 ps.

17.10 Spare cells
-----------------

The clusters hold release 1.4's mix of 19 cells (section 14.2) and are
chosen again on the swapped compact layout. The free placeable area is about
13,900 um2 at placement, against about 25,950 um2 for release 1.0's
placement on release 1.5's floorplan (section 17.3), so the clusters find
less room beside the macros. The cluster centres are chosen for 24 um of
reach, a packing margin of 6 um, which is the spread of the 1.25 GHz grade's
clusters beside the capture SRAMs (14 and 24 um of row at a margin of 2 um,
section 16.7). No spare stage ran on a compact trial before the record run,
so the margin was not measured on this layout.

Every register and clock gate must lie within 30 um of a complete cluster.
The release's list of exceptions, ``flow/spare_far_3.0.tsv``, holds only its
header, so ``make RELEASE=3.0 spare-reach`` fails on any register beyond
reach. The stage placed 44 clusters of 836 cells (1.27% of the placed
cells). Packing moved the centres by up to 5.4 um, within the margin, and
the largest distance from a register or clock gate to a complete cluster
was 29.40 um, with none listed.
