.. ============================================================================
.. bench_gaps.rst : bench gaps and surviving mutants
.. ============================================================================

==================================
Bench gaps and surviving mutants
==================================

The testbench of run R6 left five behaviours of the interface datasheet
untested, and the sign-off's mutant check left five survivors. Three runs were
added at commit c6c9f25, written from the Nulling engine interface datasheet
and the fixed-point model: ``counters``, ``factor_window`` and
``close_after_quiet`` (commit ff95c7f only rewords one failure message). The
model's factor words and the split DIAG_INIT case are written by
``tests/make_bench_cases.py``. The sign-off's design, bench and coverage checks
(``--only design,bench,coverage --out build/signoff/bench``) pass all twelve
runs. INTERNAL_PES = 2 is still tested only in the array's unit bench.

The gaps and the checks that now cover them are listed below.

========================================== ================= ==================================================== ======
Gap                                        Run               Check                                                Result
========================================== ================= ==================================================== ======
Factor window values                       factor_window     Both parts of all 35 factor words of subbands 3, 30, pass
                                                             12 and 21 (all nine banks, every subband address bit
                                                             at 0 and 1) against the model after their update
                                                             jobs. A FACTOR_DATA read issued during a re-estimate
                                                             answers after its end with the model's d(7) of
                                                             subband 21.
Counter saturation                         counters,         EARLY_DROPS (through the quiet times of four         pass
                                           factor_window,    bursts), SURPLUS_DROPS (subband 30 of an open burst)
                                           close_after_quiet and DISABLED_DROPS each read 65,534, then 65,535,
                                                             then 65,535 after three more drops. A clear then
                                                             reads 0 and one more drop 1.
Counter clear against a drop in one cycle  counters          For each counter, a CONTROL clear whose response is  pass
                                                             presented after edge W, with one drop sampled at
                                                             W-1, W or W+1, reads 0, 0 and 1.
Close between the two DIAG_INIT packets    factor_window     Two-subband bursts close at their gap after one half pass
                                                             is written and before the other, low half first and
                                                             then high half first. Weights on the update stream
                                                             and all factor words match the model at DIAG_INIT
                                                             00_0000_0100 and 02_0001_0000, one half each of the
                                                             old 00_0001_0000 and the new 02_0000_0100.
Gap close just after the quiet time        close_after_quiet A burst opened at the first STATUS poll with QUIET   pass
                                                             clear closes at its gap 140 edges before the
                                                             previous re-estimate's update stream. FORGET,
                                                             DIAG_INIT_HIGH and EST_BEAM written after that close
                                                             are not used, and REESTIMATE_CYCLES (1,638) counts
                                                             from the close (update stream 1,644 edges after it).
BURST_GAP written after 65,536 idle cycles gap_wrap          Bursts idle 65,535, 65,536, 65,556 and 65,637 edges  fail
                                                             with the gap close off must close (or be discarded)
                                                             at the edge after the BURST_GAP write (65,535, then
                                                             100). Fails on release 1.0, whose 16-bit gap count
                                                             wraps, at 65,536 and 65,556; on tb/pending.
========================================== ================= ==================================================== ======

The datasheet names a snapshot by the edge that samples it (section 4.2) and
lets a write apply at the edge that presents its response (section 7.1). The
bench therefore takes a drop sampled at that edge as meeting the clear. The
model's factor words follow the operation order of the specification's beat,
with the columns of a row in ascending order after column r+1. The split values
were chosen so that every checked subband gives factor words different from
both whole values (``tests/make_bench_cases.py`` prints the counts).

Each new check was seen to fail on a bad input. The faults below were planted
in a scratch copy of the RTL under ``build/``, each behind its own plusarg, and
the runs were simulated with and without them. Without a fault all twelve runs
pass.

=============================================== ================= ==============================================================
Planted fault                                   Run               First failure
=============================================== ================= ==============================================================
A drop meeting a clear is counted (EARLY_DROPS) counters          ``EARLY_DROPS after a clear at W with a drop sampled at W
                                                                  reads 00000002, expected 00000000``
SURPLUS_DROPS wraps at its top                  factor_window     ``SURPLUS_DROPS after three drops at the top reads 00000002,
                                                                  expected 0000ffff``
DISABLED_DROPS wraps at its top                 close_after_quiet ``DISABLED_DROPS after three drops at the top reads
                                                                  00000002``
EARLY_DROPS wraps at its top                    counters          ``EARLY_DROPS after three drops at the top reads 00000002``
First jobs take DIAG_INIT, not the close's copy factor_window,    ``update beam 0 subband 3: data 00320067..., expected
                                                close_after_quiet 00a9020c...``
REESTIMATE_CYCLES from a waiting burst's start  close_after_quiet ``REESTIMATE_CYCLES 1503 does not count from the close, 1644
                                                                  edges before the update stream``
Bit 0 of FACTOR_DATA part 0 inverted            factor_window     ``FACTOR_DATA bank 0 address 12 part 0 (subband 3, operation
                                                                  0) reads 00000bb1, model diag_init_split/factors0 00000bb0``
=============================================== ================= ==============================================================

The last fault passes the runs partial_burst and reset, which checked only the
format of the factor window before.

Surviving mutants
=================

The mutant check (``--only bench,coverage,mutants --out
build/signoff/mutants``, commit c6c9f25) drew the same mutants as run R6, 30
over all modules and 20 in control logic after the same replacements, and gave
the same verdicts: 28 of 30 and 17 of 20 caught, with the same five survivors.
Each survivor was also planted by hand in the scratch copy, and all twelve runs
pass with each of them. None can be exposed by a legal input sequence, for the
reasons below. No formal proof was run.

====== ========================================== ==================================================================
Mutant Change                                     Reason it changes nothing at the ports
====== ========================================== ==================================================================
1      ``flush_unit.sv:86``, side bit of the      The inverted bit selects the other of the two word registers, both
       residual tag inverted                      when the weights are shifted in and when the word is written. All
                                                  seven weights of a subband rewrite its word before it is written,
                                                  so every history word is unchanged.
21     ``scheduler.sv:480``, bit 4 of ``pair_b``  The mutated value is loaded only at the beat end of the last flush
       stuck at 1 where ``generator_flush`` is    job. The generator then stops with side 0, so no job reads
       set                                        ``pair_b`` until the next start loads it again.
91     ``scheduler.sv:765``, stage 3 of the       In reset the stage takes stage 2 instead of clearing its valid
       boundary pipeline loads in reset           bit. A legal reset (``rst_n`` low for at least three edges) holds
                                                  the core reset for two edges, so stage 2 is already clear at the
                                                  second, and the boundary PE's valid has its own reset. The reset
                                                  run was repeated in a scratch copy at all 28 phases of a beat,
                                                  with three and with two edges low, and never failed.
108    ``capture_buffer.sv:220``, write station   The station repeats, in reset, the write of the last accepted
       valid set in reset                         snapshot. Its bank, address and data registers load only with an
                                                  accepted snapshot, so the word written is the one already there.
                                                  After power-up the word is random, but the scheduler reads only
                                                  slots that snapshots of the current burst have written.
112    ``capture_buffer.sv:340``, read station    The read data valid rises in reset and loads the scheduler's
       valid set in reset                         snapshot register while no job runs. Every update job loads that
                                                  register from its own read before using it.
====== ========================================== ==================================================================

Figures
=======

The figures of run R6 and of this record are compared below.

============================== ========================= ==========================================
Item                           R6 (nine runs)            This record (twelve runs, commit c6c9f25)
============================== ========================= ==========================================
Lines covered                  99.0% (1,234 of 1,246)    99.2% (1,236 of 1,246)
Branches covered               95.5% (386 of 404)        97.8% (395 of 404)
Mutants caught, all            28 of 30                  28 of 30
Mutants caught, control        17 of 20                  17 of 20
RTL simulation, all runs       7.2 s                     11.7 s
Longest run in Verilator       1.5 s (workload)          2.5 s (counters)
============================== ========================= ==========================================

The new runs take 72,944 (close_after_quiet), 74,642 (factor_window) and
75,336 edges (counters). The bench figures are unchanged (rmw_cycles 8,
reestimate_cycles 20,861, restore_cycles 3). All twelve runs also pass in the
project's simulator, run as ``tools/sim_check.sh`` runs it, with a file list of
the design's files, the clock gate cell model and the macro models (0.3 to
2.7 s each).

Two tests in one run
====================

The sign-off accepts at most twelve runs, and ``gap_wrap`` made a thirteenth
(design check: ``bench/runs: 13 runs (at most 12)``). The plusarg
``+then=NAME`` (commit ef0c571) now runs a second test after the first in the
same simulation. The bench waits the 200 judged edges that end every run,
puts its own state back to that of time zero and starts the second test,
which applies its own reset. The edge count, the random stream, the link tag,
the expected history and streams, the burst counts, the register copies and
the port drivers start again, so the second test drives the stimulus that it
drives alone and reports the same edges. Failures and figures are kept, so
either test fails the run and each figure is the larger of the two.

The tests ``empty_history`` and ``close_after_quiet`` share the run
``test=empty_history,then=close_after_quiet``. This pair shares the least
state. ``empty_history`` estimates nothing and writes no history or factor
word, so ``close_after_quiet`` meets those SRAMs as it does alone. Its only
SRAM writes are three capture slots of a burst that is discarded, and the
scheduler reads only slots of the current burst. Every register that
``empty_history`` writes is cleared by the reset. No figure is
measured by both, because restore_cycles comes from ``empty_history`` alone
and rmw_cycles from ``close_after_quiet`` alone. The ``workload`` run keeps
its own entry, since it gives the recorded figures, and so does ``gap_wrap``.

On release 1.0 the log of ``close_after_quiet`` after ``empty_history`` is
the same as its log alone, line for line, apart from the restore figure and
the counts of the first test (the same was seen for ``counters``). A failure
in either place fails the run: ``gap_wrap`` fails with the same five checks
at the same edges before and after ``empty_history``, and an unknown name
after ``+then`` fails at edge 0. The paired run and ``gap_wrap`` also pass in
the project's simulator on the RTL with the saturating gap count.

The sign-off results on release 1.0 and on the RTL with the saturating gap
count (the patch of the gap count ECO applied to a copy) are compared below
with those of commit c6c9f25. Both new columns come from the bench and design
description of commit 033c98e, with ``--only design,bench`` on release 1.0 and
``--only lock,design,bench,coverage,mutants`` on the patched copy.

============================== ===================== ===================== =====================
Item                           c6c9f25, release 1.0  033c98e, release 1.0  033c98e, saturating
                                                                           gap count
============================== ===================== ===================== =====================
Runs (tests)                   12 (12)               12 (13)               12 (13)
Design check                   pass                  pass                  pass
Bench check                    pass                  open, only gap_wrap   pass
                                                     fails (tb/pending)
Lines covered                  99.2% (1,236 of       not run               99.2% (1,236 of
                               1,246)                                      1,246)
Branches covered               97.8% (395 of 404)    not run               97.8% (395 of 404)
Mutants caught, all            28 of 30              not run               28 of 30
Mutants caught, control        17 of 20              not run               17 of 20
RTL simulation, all runs       11.7 s                10.1 s                9.9 s
Longest run in Verilator       2.5 s (counters)      2.9 s (gap_wrap)      2.5 s (gap_wrap)
============================== ===================== ===================== =====================

The patched copy draws the same mutants and leaves the same five survivors as
above. The bench figures are unchanged in both new columns (rmw_cycles 8,
reestimate_cycles 20,861 and 20,863, restore_cycles 3). The simulation times
were taken on a shared machine and vary by about 2 s between runs.

Open and unchecked
==================

Gate-level simulation of the new runs was not run, because this record's
build holds no netlists. At the gate-level speed of run R6 each new run would
take about 30 s (estimate). Neither was that of ``gap_wrap`` and of the paired
run.

On release 1.0 the coverage and mutant checks stop with an error
(``--only coverage,mutants`` at commit 033c98e), because both need every run
to pass and ``gap_wrap`` fails there. The test command of the README, which
runs them, therefore fails on release 1.0 until the gap count is fixed.

A scratch probe found the miss below, which run ``gap_wrap`` now covers (it
fails on release 1.0 and stands in ``tb/pending``). With the gap close
off (BURST_GAP = 0), a burst holding one full subband was left idle for 65,556
cycles, and BURST_GAP was then written as 100. STATUS read 00000014
afterwards, so the burst stayed open, where the interface datasheet (section
8, BURST_GAP written during a burst) closes a burst that has been idle for
BURST_GAP cycles or more at once. After 1,000 and after 70,000 idle cycles the
burst closed at once. The gap count of the capture buffer is 16 bits wide and
wraps at 65,536 idle cycles.
