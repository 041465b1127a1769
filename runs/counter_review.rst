.. ============================================================================
.. counter_review.rst : counters against their limits and register writes
.. ============================================================================

====================================
Counter review for the gap count ECO
====================================

In release 1.0 the capture buffer's gap count wraps after 65,536 idle cycles,
and the ECO makes it stop at its top. Every other counter that is compared
with a register value, or that a register write can clear, restart or give a
new limit, was checked for the same kind of fault against the Nulling engine
interface datasheet and the Nulling engine specification. All fourteen files
of ``rtl/`` were read in full.

The counters are listed below. The largest value is the largest that legal
inputs can reach, argued from the RTL and the datasheet.

============== ==================== ===== ====================== =========================== =========================== ========================== ===============
Module         Register             Width Counts                 Limit, or writes that act   Largest value               Wrap or pass               Verdict
============== ==================== ===== ====================== =========================== =========================== ========================== ===============
capture_buffer ``gap_count``        16    Edges with no sampled  BURST_GAP - 1, registered   No bound with BURST_GAP =   Wraps after 65,536 idle    Fault in
                                          snapshot while a burst as ``gap_limit``. A         0, because the datasheet    edges in release 1.0. The  release 1.0,
                                          is open. Every sampled BURST_GAP write changes the sets no limit on the idle   ECO stops it at 65,535,    mended by the
                                          snapshot restarts it.  limit while it counts, and  time. With a fixed non-zero which is above every limit ECO (finding 1)
                                                                 0 turns the compare off     BURST_GAP at most 65,534,   (at most 65,534).
                                                                 while the count goes on.    since the burst then
                                                                                             closes.
capture_buffer ``snapshot_count``,  5     Accepted snapshots of  Fixed at 16 (bit 4).        16, because only a count    No                         No fault
               one per subband            one subband            CAPTURE_ENABLE stops        below 16 takes a snapshot.
                                                                 acceptance. A gap close,
                                                                 which a BURST_GAP write can
                                                                 bring on, clears all 32.
capture_buffer ``dropped_pilots``   16    Snapshots dropped for  CONTROL clear bit. A clear  No bound (one snapshot per  Stops at 65,535 by design, No fault
               (SURPLUS_DROPS)            a full subband         and a drop in one cycle     edge)                       as the datasheet states
                                                                 leave 0.                                                (section 4.2).
capture_buffer ``early_pilots``     16    Snapshots dropped in   As SURPLUS_DROPS            No bound                    As SURPLUS_DROPS           No fault
               (EARLY_DROPS)              the quiet time
capture_buffer ``disabled_pilots``  16    Snapshots dropped      As SURPLUS_DROPS            No bound                    As SURPLUS_DROPS           No fault
               (DISABLED_DROPS)           while capture is
                                          disabled
scheduler      ``run_cycles``       16    Cycles from the burst  No register write. Starts   About 20,830 at one         Stops at 65,535 by design, No fault
               (REESTIMATE_CYCLES)        close to the last      at 1, or at ``pending_age`` internal PE. The job stream not reached (but see
                                          history write          + 2 for a burst that        is fixed at 23 beats of 28  finding 3).
                                                                 waited.                     cycles for each subband
                                                                                             (20,608 for 32), then the
                                                                                             drain. A waiting burst adds
                                                                                             at most about 200.
scheduler      ``pending_age``      16    Cycles since the last  No register write. Read     About 200 when read. Quiet  Stops at 65,535 by design. No fault
                                          burst close            only for a burst that       ends when the last flush    Not reached when read, so
                                                                 closed while the previous   job enters row 1, and the   ``pending_age`` + 2 cannot
                                                                 re-estimate drained.        scheduler is idle about     wrap.
                                                                                             seven beats later.
============== ==================== ===== ====================== =========================== =========================== ========================== ===============

The remaining counters have constant limits and no register write acts on
them: ``slot`` (0 to 27, or 13 at two internal PEs), ``start_wait`` (0 to 3),
and ``step`` (0 to 15 or 0 to 6) with ``side`` and ``parity`` in the
scheduler, and ``stream_subband`` (0 to 31) in the weight history, which a
strobe at the pin restarts. The configuration port, factor store, flush unit,
both PEs and the wrappers hold shift registers, state machines and flags, but
no counter.

Findings
========

**1. Gap count wrap (release 1.0).** With BURST_GAP = 0, a burst holding 16
snapshots of one subband was left with no snapshot for 65,556 edges, and
BURST_GAP was then written as 100. Release 1.0 closed the burst 81 edges after
the write, when the wrapped count reached the limit, where the datasheet
(section 8, BURST_GAP written during a burst) closes it at once. An idle time
of 65,540 edges and a write of 60,000 closed it 59,997 edges late. After an
idle time of i edges a write of G misses when i is at least 65,536 and i
modulo 65,536 is below G - 1, so G = 1 never misses. A scratch copy of the
capture buffer with the ECO's change (the increment only while the count is
below 16'hFFFF) closed every one of these bursts two edges after the write.
These figures come from a scratch probe of the capture buffer alone, with its
BURST_GAP input driven directly, in the simulator. The bench run ``gap_wrap``
now covers the wrap. It fails on release 1.0 and passes on release 1.1
(``runs/r9_gap_count_eco.rst``).

**2. Edge at which a BURST_GAP write acts (both releases, no wrap).** The
compare uses a registered copy of the limit, one edge behind the register.
When the write's response is presented after edge W, a burst that is already
idle long enough closes at edge W+2, after which QUIET is set. A snapshot
sampled at W+1 restarts the gap count and keeps the burst open. A
close that the old value makes at edge W+1 still takes place. With BURST_GAP =
10 and the last snapshot at edge e, a write of 0 or of 1,000 presented after
edge e+10 did not stop the close at edge e+11, and a write of 0 after edge e+9
did. The datasheet says "at once" and that a write applies at the edge that
presents its response, but gives neither edge for the gap close. This is no
fault against the text as written, but section 8 leaves the outcome open, and
a test of the ECO that checks the close edge needs W+2. The probe of finding 1
measured these edges. That the configuration port loads BURST_GAP at the edge
that presents the response was read from the RTL, not simulated.

**3. Flush write behind a held strobe (not a counter).** The datasheet
(section 8) lets a flush write wait at most two cycles behind a restore. Each
edge that samples ``beam_strobe`` high starts a restore with subband 0 on H0,
and the datasheet sets no least spacing of strobes. A scratch probe of the
weight history held the strobe high for 40 edges, and a flush write to H0 was
taken by the write station at edge 31 and granted H0 only at edge 70, 39
cycles later. Where such a hold delays the end of a re-estimate,
REESTIMATE_CYCLES grows with it, and it stops at 65,535 rather than wrap. By
reading, a hold that lasts while two more weight words complete (several
hundred edges) would load the second over the first in the flush unit's
output register, and that word would be lost. This was not simulated. A test
needs a strobe held high across a flush write to H0 and a check of that
word in the history. Release 1.2 mends this: a strobe is taken only at an
edge that samples it high after one that sampled it low, so a held strobe is
one beam switch. The bench run ``held_strobe`` holds the strobe for 40 and
for 440 edges and toggles it on alternate edges across flush writes to H0,
and reads every word back. It fails on release 1.1's RTL and passes on
release 1.2's.

Not checked
===========

The probes of findings 1 to 3 are not committed; the bench runs ``gap_wrap``
and ``held_strobe`` cover findings 1 and 3. The ECO is tested by the
bench run ``gap_wrap`` in the sign-off of run R9. The bounds of
``run_cycles`` and ``pending_age`` rest on the fixed job schedule and the
bench's measured re-estimate, not on a proof.
