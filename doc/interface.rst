==================================
Nulling engine interface datasheet
==================================

1. Design
=========

The nulling engine (``nulling_engine``) has one clock (``clk``), one reset
(``rst_n``) and five groups of ports. Pilot snapshots enter on the west edge,
weight words leave on the east edge, and the configuration link and the beam
strobe enter on the south edge. Every port is registered at the block edge: an
input is sampled by a register right behind the pin, and an output is driven by
a register right in front of it. All timing in this document is given in rising
edges of ``clk``.

The block comes in two speed grades with the same RTL, ports, registers and
cycle behaviour: release 1.5 at 1.1 GHz (909 ps) and release 2.0 at 1.25 GHz
(800 ps). Release 3.0 is release 1.5's grade on a smaller outline, with the
same ports, port order and cycle behaviour. Every bound of this datasheet is
given in edges and holds for all three. Times in ns follow from the grade's
period (section 9).

An input is *sampled at edge e* when the rising edge e loads it into its input
register. An output is *presented after edge e* when edge e loads its output
register, so the receiver can sample it at edge e+1.

The engine stores one pilot burst in the capture buffer, re-estimates the
weights of the 32 subbands for the beam given in EST_BEAM, and writes them into
the weight history, which holds one 224-bit word for each of 8 beams and 32
subbands. A beam strobe selects the active beam and sends its 32 words to the
east port.

2. Ports
========

The ports of ``nulling_engine`` are listed below. The budget is the external
delay at the pin against the clock at the port registers (input delay for
inputs, output delay for outputs) in mode ``func``.

============== ===== ===== ================ ======== ===============================================
Port           Dir   Width Edge             Budget   Meaning
============== ===== ===== ================ ======== ===============================================
clk            in    1     southwest corner          Clock in ``func``: 909 ps (releases 1.5, 3.0)
                                                         or 800 ps (release 2.0); 10 ns in ``shift``
rst_n          in    1     southwest corner          Reset, asserted low, asynchronous at the pin
pilot_valid    in    1     west             364 ps   A snapshot is present
pilot_subband  in    5     west             364 ps   Subband of the snapshot
pilot_data     in    256   west             364 ps   Snapshot, element i in bits 32i+31..32i
weight_valid   out   1     east             455 ps   A weight word is present
weight_beam    out   3     east             455 ps   Beam of the word
weight_subband out   5     east             455 ps   Subband of the word
weight_data    out   224   east             455 ps   Weight i (1..7) in bits 32(i-1)+31..32(i-1)
cfg_in_valid   in    1     south            409 ps   Configuration word present
cfg_in_ready   out   1     south            409 ps   Engine accepts a configuration word
cfg_in_data    in    32    south            409 ps   Configuration word
cfg_out_valid  out   1     south            409 ps   Response word present
cfg_out_ready  in    1     south            409 ps   Receiver accepts the response word
cfg_out_data   out   32    south            409 ps   Response word
beam_strobe    in    1     south, east end  409 ps   Switch to a beam and restore its weights
beam_index     in    3     south, east end  409 ps   Beam selected by the strobe
scan_en        in    1     north            4 ns     Scan enable, held 0 in ``func``, timed in ``shift``
scan_in        in    8     north            4 ns     Scan chain inputs (mode ``shift``)
scan_out       out   8     north            4 ns     Scan chain outputs (mode ``shift``)
============== ===== ===== ================ ======== ===============================================

Every complex value has Q in the upper 16 bits and I in the lower 16 bits of
its 32-bit field, both in two's complement. Element 0 of a pilot snapshot is
the coupling through the main transmit beam and elements 1 to 7 are the
auxiliary beams. A pilot value is a Q1.15 number and a weight a Q3.12 number.

The pilot port and the weight port have no ready signal. The configuration
link uses valid and ready in both directions, and a word is transferred at a
rising edge at which both are high. ``scan_out`` is tied low in the RTL. The
chains are stitched in the layout.

3. Clock and reset
==================

3.1 Reset sequence
------------------

``rst_n`` passes a two-stage synchroniser and gives two synchronous resets. The
port registers (``cfg_in_ready``, ``weight_valid``, ``cfg_out_valid`` and the
pilot, strobe and configuration input registers) use ``reset_port``. Every
other register with a reset uses ``reset_core``. The port registers enter reset
one cycle before the logic behind them and leave it one cycle after, so that no
port accepts a transfer that the logic then loses. ``rst_n`` must stay low for
at least three edges.

The sequence is given below. F is the first edge that samples ``rst_n`` low
and R is the first edge that samples it high again.

========== ===========================================================================
Edge       Event
========== ===========================================================================
F+2        ``reset_port`` asserted after this edge
F+3        Port registers cleared: ``cfg_in_ready``, ``weight_valid``,
           ``cfg_out_valid``, ``weight_beam``, ``weight_subband`` and
           ``cfg_out_data`` 0 after this edge, input registers empty
F+4        Logic cleared by ``reset_core``
R+2        ``reset_core`` released after this edge, the logic runs from edge R+3
R+3        ``reset_port`` released after this edge
R+4        First edge that samples ``pilot_valid`` and ``beam_strobe``,
           ``cfg_in_ready`` high after this edge
R+5        First edge that can transfer a configuration word
========== ===========================================================================

Pilots and strobes sampled at edges F+3 to R+3 are ignored, and no
configuration word is transferred at edges F+4 to R+4. The strobe's last
sampled level reads low from reset, so a strobe that is high at edge R+4 is
taken there (section 5.1). This holds for a strobe raised at R+4 and for one
held high across the reset, which the engine can't tell apart. A strobe that
is high at R+3 and low at R+4 is not taken. A strobe taken at F+1 or F+2
starts a restore that the reset then cuts. A packet whose response
was not complete before edge F+3 may or may not have taken effect, so the
sender must not count on it and must start again with a new packet.

3.2 State after reset
---------------------

The table below gives the state after a reset.

====================================== ===================================================
Item                                   After reset
====================================== ===================================================
``weight_valid``, ``cfg_out_valid``    0
``cfg_in_ready``                       0 until edge R+4, then 1
``weight_beam``, ``weight_subband``    0
``cfg_out_data``                       0
``weight_data``                        Not reset, holds its last value or is unknown
Registers of the register map          Reset values of section 7
Snapshot counts, burst state           Cleared, a burst being collected is discarded
Re-estimate in progress                Abandoned, no further history write
Valid bits of the weight history       All cleared
Active beam                            Beam 0, no stream running or waiting
Configuration packet in progress       Discarded with its response
SRAM contents                          Kept
====================================== ===================================================

Because the valid bits are cleared, every history word reads as zero on the
east port and through HISTORY_DATA until a flush writes it again. After a
reset the configuration sender must start with a new packet.

4. Pilot port and capture
=========================

4.1 Normal operation
--------------------

A snapshot is sampled at every edge at which ``pilot_valid`` is high. The
capture buffer keeps a count of snapshots for each subband. A snapshot is
accepted when capture is enabled (CONTROL.CAPTURE_ENABLE), the buffer is not in
its quiet time and its subband holds fewer than 16 snapshots. It is stored as
snapshot number k of its subband, where k is the count before it (0 to 15).

A burst opens with its first accepted snapshot. It closes in one of two ways:

* The snapshot that makes the last of the 32 subbands reach 16 is accepted.
  The burst is full and every subband is estimated.
* No snapshot is sampled at BURST_GAP consecutive edges after a snapshot of
  the open burst. The subbands that hold 16 snapshots are estimated. The others
  are not estimated and keep their history words and valid bits. They are
  reported in ESTIMATED_MASK and STATUS.INCOMPLETE. A BURST_GAP of 0 turns this
  close off.

If a burst reaches its BURST_GAP limit without any subband at 16 snapshots it
is discarded without a re-estimate. STATUS.DISCARDED is then set and the next
snapshot opens a new burst.

The idle edges of an open burst are counted while the gap close is off as
well. The gap count stops at its top (65,535) instead of wrapping, so a burst
that has been idle for any time closes at once when a non-zero BURST_GAP at or
below its idle time is written (section 8). Release 1.1 changed this. In
release 1.0 the count wrapped after 65,536 idle cycles, and such a write could
fail to close the burst.

When a burst closes the engine copies FORGET, DIAG_INIT and EST_BEAM and
starts the re-estimate, and the snapshot counts are cleared.

4.2 Quiet time and dropped pilots
---------------------------------

From the burst close until the last flush job of the re-estimate has been
issued, the capture buffer is in its quiet time (STATUS.QUIET). Every snapshot
sampled in this time is dropped and counted in EARLY_DROPS. The re-estimate
issues 23 jobs for each estimated subband, one a beat, and a beat is 28 cycles
at one internal PE and 14 at two. When a burst with n estimated subbands
closes at edge X (defined below) while no re-estimate runs, the snapshots
sampled at edges X to X + 23 n beats + 10 are early at one internal PE, and
those sampled at edges X to X + 23 n beats + 24 at two. For a full burst that
is 20,619 edges at one internal PE and 10,329 at two, which is the least
spacing of two bursts. A burst that closes while a re-estimate still runs
starts its own when that one ends, and its quiet time is longer by the wait.
The first snapshot sampled after the quiet time opens the next burst.

Each snapshot that is not accepted is counted in exactly one counter, chosen
in the order of the table below.

============== ================================================================
Counter        Snapshot sampled while
============== ================================================================
DISABLED_DROPS CONTROL.CAPTURE_ENABLE is 0
EARLY_DROPS    the capture buffer is in its quiet time
SURPLUS_DROPS  its subband already holds 16 snapshots of the open burst
============== ================================================================

The counters are 16 bits wide and stop at 65,535.

The boundary cases are fixed as follows. When a snapshot completes a full
burst at edge e, a snapshot sampled at edge e+1 is counted as surplus and
snapshots from edge e+2 on are early. The gap close fires when the last
snapshot of an open burst was sampled at edge e and none is sampled at edges
e+1 to e+BURST_GAP. A snapshot sampled at edge e+BURST_GAP+1 is then early, or
opens a new burst if the old one was discarded. A burst closes, or is
discarded, at the edge after which STATUS.BURST_OPEN falls: edge e+2 after a
full burst completed at edge e, edge e+BURST_GAP+1 at a gap close. Every
sampled snapshot restarts the gap count, whether it is accepted, surplus or
ignored because capture is disabled. Clearing CAPTURE_ENABLE does not close a
burst.

5. Weight port
==============

5.1 Streams
-----------

The weight port sends *streams*, each of which contains the 32 words of one
beam in subband order 0 to 31. ``weight_beam``, ``weight_subband`` and
``weight_data`` are valid while ``weight_valid`` is high and hold their values
while it is low. A word whose valid bit is clear is sent as zero (section 5.3).
There are two kinds of stream:

* A *restore* stream starts when a strobe is taken. A strobe is taken at an
  edge that samples ``beam_strobe`` high after an edge that sampled it low,
  and the beam given by ``beam_index`` at that edge becomes the active beam.
  A strobe held high for several edges is one beam switch, and the edges
  after the first ignore ``beam_strobe`` and ``beam_index``.

  Release 1.2 changed this. In releases 1.0 and 1.1 every edge that sampled
  ``beam_strobe`` high started a restore, so a strobe held high kept H0 busy
  and could hold a flush write back for longer than two cycles.
* An *update* stream starts after a re-estimate for the active beam (EST_BEAM
  copy equal to the active beam) has ended. It sends all 32 words of that
  beam, including words that the re-estimate did not change. It also follows
  a re-estimate whose subbands all overflowed, so that it wrote no word.

A re-estimate for a beam other than the active one sends no stream. Its words
are sent when a strobe later selects that beam.

5.2 Stream timing
-----------------

When a strobe is taken at edge E, the first word of the restore (subband 0)
is presented after edge E+3, and subband n after edge E+3+n.
A restore is never delayed. No word is presented after edges E+1 and E+2, so a
stream that was running when the strobe arrived ends with the word presented
after edge E.

An update stream starts a few cycles after the re-estimate's last history
write, if it made one, has reached the memory, and normally sends its 32 words
on consecutive cycles. It can pause for one cycle when a flush write takes its
memory bank (section 8).

5.3 Valid bits
--------------

The history keeps one valid bit for each beam and subband. The bits are cleared
by reset and each is set by the flush write of its own word. A stream or a
HISTORY_DATA read of a word whose bit is clear returns zero for that word. A
subband whose flush overflowed and a subband that was not estimated get no
history write, so they keep their old word and their old valid bit.

6. Configuration link
=====================

6.1 Transfers
-------------

Configuration comes as packets of 32-bit words on ``cfg_in_*``, and each packet
is answered by one response on ``cfg_out_*``. Packets are executed one at a
time and in order. ``cfg_in_ready`` is low for exactly one cycle after the edge
that transfers a write packet's header. After the last word of a packet it
stays low until the edge that transfers the last word of the response, and it
is high after that edge. Back-pressure on the return link therefore stops the
input link, and no packet or response is dropped or reordered.
``cfg_out_valid`` stays high and ``cfg_out_data`` stays unchanged until the
word is taken.

6.2 Packets
-----------

A read packet is one header word. A write packet is a header word followed by
one data word. The header fields are listed below.

======= ======== ============================================================
Bits    Field    Meaning
======= ======== ============================================================
31:30   COMMAND  1 write, 2 read, 0 and 3 are unknown commands
29:16   -        Reserved, ignored
15:8    TAG      Any value, returned in the response
7:0     ADDRESS  Register address (section 7)
======= ======== ============================================================

A packet with an unknown command is one word long.

6.3 Responses
-------------

A response header has the layout of the packet header with the status codes
below in bits 31:30 and the cause of an error in bits 19:16. Bits 29:20 and,
except for errors, bits 19:16 are zero. TAG and ADDRESS are returned as
received.

====== ========== ============================================================
Status Meaning    Words
====== ========== ============================================================
1      Write done Header only. The register has taken the value
2      Read data  Header, then one data word with the register value
3      Error      Header only. The packet had no effect
====== ========== ============================================================

The causes of an error are listed below. A write packet that fails still
consumes its data word.

===== ===========================================================
Cause Meaning
===== ===========================================================
1     Unknown command
2     Unknown address
3     Write to a read-only register
4     FACTOR_DATA read with FACTOR_SELECT.BANK above 8
===== ===========================================================

6.4 Response time
-----------------

The table below gives the latest edge after which the response header is
presented, counted from the edge L that transfers the last word of the packet.
The bounds hold whatever ``cfg_out_ready`` does, because no earlier response is
outstanding when a packet ends.

============================= ================================================
Access                        Response header presented after edge
============================= ================================================
Error, of any cause           L+2
Register read or write        L+2
HISTORY_DATA                  L+11
FACTOR_DATA                   L+12 if STATUS.BUSY is low after edge L+3,
                              otherwise after the running re-estimate ends
============================= ================================================

A FACTOR_DATA read with FACTOR_SELECT.BANK above 8 is an error and takes the
error row, also during a re-estimate. STATUS.BUSY is high after edge L+3 when a
burst has closed at edge L+2 or earlier (section 4.2) and its re-estimate has
not ended, so a read whose last word is transferred at edge L with a close at
edge L+2 waits for the whole re-estimate. The read is then served when the
running re-estimate ends, ahead of a closed burst that waits for it.

A read response's data word is presented after the edge that transfers its
header.

The datasheets of releases 1.0 to 1.4 gave L+10 for HISTORY_DATA, for the
same engine. L+11 is reached when restores and a flush write hold the read's
history bank for four cycles in a row, for example under strobes taken at
edges L-1, L+4 and L+6 with a flush write to that bank falling due between
them (section 8).

7. Register map
===============

7.1 Registers
-------------

The registers are listed below. Reserved bits read as zero and are ignored on
write. A write applies at the edge that presents its response. A read returns
the value held in the cycle before its response is presented.

======= ================= ====== ============== ===========================================
Address Name              Access Reset          Contents
======= ================= ====== ============== ===========================================
0x00    CONTROL           RW     0x0000_0001    Capture enable and clear bits (7.2)
0x01    FORGET            RW     0x0000_FFFF    [15:0] forgetting factor code (7.3)
0x02    DIAG_INIT_LOW     RW     0x0001_0000    [31:0] initial diagonal value, bits 31:0
0x03    DIAG_INIT_HIGH    RW     0x0000_0000    [7:0] initial diagonal value, bits 39:32
0x04    EST_BEAM          RW     0x0000_0000    [2:0] beam that the next re-estimate writes
0x05    BURST_GAP         RW     0x0000_1000    [15:0] gap close in cycles, 0 turns it off
0x08    STATUS            RO     0x0000_0010    Engine state (7.4)
0x09    OVERFLOW_MASK     RO     0x0000_0000    Subbands whose flush overflowed in the last re-estimate
0x0A    ESTIMATED_MASK    RO     0x0000_0000    Subbands estimated in the last re-estimate
0x0B    REESTIMATE_CYCLES RO     0x0000_0000    [15:0] cycles of the last re-estimate
0x0C    SURPLUS_DROPS     RO     0x0000_0000    [15:0] snapshots for a full subband
0x0D    EARLY_DROPS       RO     0x0000_0000    [15:0] snapshots in the quiet time
0x0E    DISABLED_DROPS    RO     0x0000_0000    [15:0] snapshots while capture is disabled
0x10    HISTORY_SELECT    RW     0x0000_0000    Word of the history window (7.5)
0x11    HISTORY_DATA      RO     -              32-bit part of the selected history word
0x12    FACTOR_SELECT     RW     0x0000_0000    Word of the factor window (7.6)
0x13    FACTOR_DATA       RO     -              32-bit part of the selected factor entry
======= ================= ====== ============== ===========================================

Every other address is unknown and answered with an error. Bit n of a mask
register stands for subband n. REESTIMATE_CYCLES counts from the burst close
(section 4.2) until the flush unit has handed the last word of the re-estimate
to the history, so a flush write that a restore holds back does not lengthen
it. For a burst with n estimated subbands that closes while no re-estimate
runs it reads 23 n beats + 215 cycles, and 23 n beats + 214 when the last
subband's flush overflows.

7.2 CONTROL
-----------

The fields of CONTROL are given below. A clear bit acts when 1 is written and
always reads as 0. An event that meets its clear is kept, so the counter or
DISCARDED reads 1 afterwards (section 8). Release 1.5 changed this. In
releases 1.0 to 1.4 the clear won, so the snapshot was not counted and the
discard left DISCARDED at 0.

Every write to CONTROL also sets CAPTURE_ENABLE from bit 0, so a write of a
clear bit alone (0x100, for example) stops capture, and a clear that must
leave capture running is written with bit 0 set. When a CONTROL write's
response is presented after edge W, a snapshot sampled at edge W is judged by
the new CAPTURE_ENABLE and one sampled at edge W-1 by the old.

===== ================= ===== ======================================================
Bit   Field             Reset Meaning
===== ================= ===== ======================================================
0     CAPTURE_ENABLE    1     Accept snapshots on the pilot port
8     CLEAR_SURPLUS     0     Clear SURPLUS_DROPS
9     CLEAR_EARLY       0     Clear EARLY_DROPS
10    CLEAR_DISABLED    0     Clear DISABLED_DROPS
11    CLEAR_DISCARDED   0     Clear STATUS.DISCARDED
===== ================= ===== ======================================================

7.3 Arithmetic registers
------------------------

FORGET holds the code F of the forgetting factor, b2 = (F + 1) / 65536. Every
code is legal: F = 0 gives 2^-16 and F = 0xFFFF gives exactly 1, which is the
reset value. DIAG_INIT holds the diagonal value d that every subband's first
update job takes in each re-estimate, as an unsigned Q8.32 number. It must not
be zero. The reset value is 2^-16. The engine copies FORGET,
DIAG_INIT and EST_BEAM at the burst close (section 8), so a write during a
re-estimate applies to the next burst. DIAG_INIT is written in two packets,
and a burst that closes between them copies one new and one old half. The
sender should write both halves in the quiet time, or while CAPTURE_ENABLE is
0 and no burst is open.

7.4 STATUS
----------

The fields of STATUS are given below.

===== ============ ==================================================================
Bit   Field        Meaning
===== ============ ==================================================================
0     BUSY         A re-estimate is running
1     QUIET        The capture buffer is in its quiet time
2     BURST_OPEN   A burst is being collected
3     OVERFLOW     OVERFLOW_MASK is not zero
4     INCOMPLETE   ESTIMATED_MASK is not all ones
5     DISCARDED    A burst was discarded at its gap close with no full subband,
                   set until cleared through CONTROL
===== ============ ==================================================================

After reset STATUS.INCOMPLETE reads 1, since no subband has been estimated.

7.5 History window
------------------

HISTORY_SELECT selects one 32-bit part of one history word. A read of
HISTORY_DATA returns that part as the east port would send it, so it is zero
while the word's valid bit is clear.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
2:0     PART     Part n holds bits 32n+31..32n of the word (weight n+1),
                 part 7 reads as zero
12:8    SUBBAND  Subband
18:16   BEAM     Beam
======= ======== ===========================================================

7.6 Factor window
-----------------

FACTOR_SELECT selects one 32-bit part of one 64-bit word of the factor store. A
read of FACTOR_DATA waits while a re-estimate runs (STATUS.BUSY), because the
factor banks are then in use every cycle. In a word of banks R0 to R6, part 0
holds the real and part 1 the imaginary part of the entry, each sign-extended
from 20 bits. A word of banks D0 and D1 holds d, zero-extended from 40 bits.
The place of each entry follows the bank mapping of the specification, section
Memories.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
0       PART     0 bits 31:0 of the word, 1 bits 63:32
14:8    ADDRESS  Word address in the bank, 0 to 127
19:16   BANK     0 to 6 banks R0 to R6, 7 and 8 banks D0 and D1
======= ======== ===========================================================

8. Ordering and collisions
==========================

The table below gives the outcome wherever two requests can meet on one
address, memory bank or register. The history has four banks, and a stream
reads them in rotation, so a stream uses each bank once in four cycles.

================================== ==================================================================
Requests                           Outcome
================================== ==================================================================
Snapshot against re-estimate       Snapshots are dropped and counted in EARLY_DROPS from the burst
                                   close until the last flush job has been issued. The capture
                                   buffer is not written while the re-estimate reads it.
Snapshot for a full subband        Dropped and counted in SURPLUS_DROPS
History bank: restore read against The restore goes first. The flush write waits at most two cycles
flush write                        longer than it would with no restore, whatever the pattern of
                                   ``beam_strobe``.
History bank: flush write against  The flush write goes first and the update stream pauses one
update stream read                 cycle. The update stream therefore reads the new word.
History bank: configuration read   The configuration read goes last and waits for a free cycle of
against any other access           its bank.
Restore and flush write on one     The restore reads the old word and the old valid bit. An update
word                               stream for that beam follows the re-estimate and sends the new
                                   word.
Strobe during a restore            The restore is abandoned and the new one starts. Words of the
                                   old restore still in the pipeline are not sent.
``beam_strobe`` held high for      One strobe, taken at the first edge that samples it high
several edges                      (section 5.1). The restore runs to its end and flush writes
                                   wait at most two cycles, as for a single-edge strobe.
``beam_strobe`` high on two        One strobe, as for a strobe held high.
consecutive edges
``beam_strobe`` high on alternate  Each high sample follows a low one, so each is a strobe. Every
edges                              restore is abandoned by the next, two edges later, and sends no
                                   word. The subbands issued alternate between H0 and H1, so a
                                   flush write to H0 waits at most one cycle.
Strobe during a running or         The update stream is cancelled. The history already holds the
waiting update stream              new words, which a later strobe to that beam restores.
Update stream while a restore      The update stream waits until the restore has sent its last
runs                               word, then sends all 32 words.
Strobe and end of a re-estimate    The strobe goes first and the update stream is decided for the
in one cycle                       new active beam. It follows the restore if the strobe selects
                                   the estimated beam and is not sent otherwise.
EST_BEAM, FORGET, DIAG_INIT        Copied at the burst close (section 4.2). A write whose response
written near a burst close         is presented after the close edge or earlier applies to the
                                   closing burst, a later one to the next.
BURST_GAP written during a burst   Applies to the running gap count. When the write's response is
                                   presented after edge W, a burst that has been idle for
                                   BURST_GAP cycles or more closes at edge W+2, however long it
                                   has been idle, because the gap count stops at its top (section
                                   4.1). A snapshot sampled at edge W+1 keeps it open, and a close
                                   that the old value makes at edge W+1 still takes place.
HISTORY_SELECT or FACTOR_SELECT    A read of the data register uses the select value at the edge
written before a data read         that executes the read, so packets in order give the expected
                                   word.
Flush overflow in a subband        No history write. The old word and valid bit stay, and the
                                   subband is set in OVERFLOW_MASK.
Burst that never completes         Closes after BURST_GAP cycles without a snapshot (section 4.1).
CLEAR_SURPLUS and a surplus        When the CONTROL write's response is presented after edge W, the
snapshot at one edge               snapshots sampled up to edge W-1 are cleared. A surplus snapshot
                                   sampled at edge W meets the clear and is kept, so SURPLUS_DROPS
                                   reads 1, and snapshots from edge W+1 on are added to it.
CLEAR_EARLY and an early snapshot  As for CLEAR_SURPLUS. An early snapshot sampled at edge W is kept
at one edge                        and EARLY_DROPS reads 1.
CLEAR_DISABLED and a disabled      As for CLEAR_SURPLUS. A snapshot sampled at edge W while
snapshot at one edge               CAPTURE_ENABLE is 0 is kept and DISABLED_DROPS reads 1.
CLEAR_DISCARDED and a discard at   When the CONTROL write's response is presented after edge W, a
one edge                           discard whose last idle edge (e+BURST_GAP in section 4.2) is W-1
                                   or earlier is cleared. A burst discarded with edge W as its last
                                   idle edge, so with its last snapshot sampled at edge
                                   W-BURST_GAP, is kept and DISCARDED reads 1.
================================== ==================================================================

9. Measured figures
===================

The testbench prints three figures as ``FIGURE name value``. They are counted
at the pins in edges of ``clk`` as given below, and each has a limit in the
specification.

================== ==================================================================== =======
Figure             Counted                                                              Limit
================== ==================================================================== =======
reestimate_cycles  From the edge that samples the last snapshot of a full burst to the   24,000
                   edge after which the last word of that re-estimate's update stream
                   is presented (EST_BEAM equal to the active beam)
rmw_cycles         Largest over all factor bank writes of the write edge minus the      10
                   edge that sampled the read of the same address, counted at the
                   bank pins by the bank model
restore_cycles     From the edge that takes a strobe (section 5.1) to the edge after    5
                   which the restore's first word is presented
================== ==================================================================== =======

The restore path gives restore_cycles = 3 by design (section 5.2), and the
testbench runs on the RTL print the same value.

The figures measured in release run R8 are listed below. The RTL figures come
from the sign-off's bench check (twelve runs on the RTL), and the netlist
figures from its gate-level simulation of the same twelve runs on the
synthesized and on the final routed netlist, each from three random starts and
from all ones. A run prints a figure only where it measures it: the
re-estimate in eight runs, the read-modify-write in eleven and the restore in
nine. Every run that prints a figure gives the same value on the RTL and on
both netlists, and only ``strobe_race`` ends its re-estimate two edges later.

========================================= ======= ============ ======= =======
Figure                                    RTL     Synthesized  Final   Limit
========================================= ======= ============ ======= =======
reestimate_cycles, seven runs             20,861  20,861       20,861  24,000
reestimate_cycles, ``strobe_race``        20,863  20,863       20,863  24,000
rmw_cycles                                8       8            8       10
restore_cycles                            3       3            3       5
========================================= ======= ============ ======= =======

The lines below are quoted from the final netlist's run ``workload`` from the
first random start (``gatesim/final/run.test=workload.seed1.log`` in the
sign-off's report folder) and from its run ``strobe_race``::

    FIGURE rmw_cycles 8
    FIGURE reestimate_cycles 20861
    FIGURE restore_cycles 3
    BENCH PASS

    FIGURE reestimate_cycles 20863

Release 2.0 runs the same RTL at 800 ps. Its record run R26 gave the same
figures on the RTL and on both netlists as the table above, and every line
that the bench prints in its runs is the same at both periods but the
period itself. Release 3.0's record run R30 gave the figures of release 1.5
on the RTL and on both netlists at 909 ps. The figures in time at each
grade's period are listed below.

========================================= =========== ================ ================
Figure                                    Cycles      Release 1.5      Release 2.0
                                                      (909 ps)         (800 ps)
========================================= =========== ================ ================
reestimate_cycles                         20,861      18.96 us         16.69 us
Limit of the re-estimate                  24,000      21.82 us         19.20 us
Quiet time after a burst close            20,619      18.74 us         16.50 us
rmw_cycles                                8           7.27 ns          6.40 ns
restore_cycles                            3           2.73 ns          2.40 ns
========================================= =========== ================ ================

The three figures are counts of clock edges. The simulations use the
project's models of the SRAM macros, which are cycle-exact and carry no
delay, so the counts do not rest on the macros' timing views. The macros'
timing and power views are typical-only, and every figure of the datasheet
that rests on them (SRAM read paths, power and IR drop) is an estimate.
