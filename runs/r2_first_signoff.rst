.. ============================================================================
.. r2_first_signoff.rst : first whole sign-off run
.. ============================================================================

================================
R2: first whole sign-off run
================================

``make signoff THREADS=8`` was run at commit 7338e65. The ECO stage ran with
the script of commit 38b8485 (repair on estimated wires), and the finish stage
read its extraction back before reporting. The sign-off command then ran every
check in both modes at SS, TT and FF. The verdict was SIGNOFF FAIL, with 20
checks passed.

The failing checks are given below with the lines of the report.

============== =================================================================
Check          Report
============== =================================================================
gatesim,       ``Cannot add cell `\clock_macro_0' because a signal with the same
equiv, rtl,    name was already created``, read of the final netlist
structure,
crossings,
power, ir
parasitics     ``21 of 71383 loaded nets have no or partial parasitics
               (unrouted or open?): clock_macro_0, clock_macro_1 ...``
electrical     ``slew/func/SS: 4 pins over; worst hold7799/Y 0.4978 ns
               (at most 0.32)``, the same in mode shift
record         ``runs/signoff.csv has no row for nulling_engine``
============== =================================================================

Diagnosis. The clock tree stage gives each macro clock pin a buffer of its own
on the register tree, and it named both the buffer and its output net
``clock_macro_N``. The final netlist declares a wire and an instance of one
name, which the netlist reader refuses, so every check that reads the final
netlist stopped. The same 21 nets are the ones that the extraction did not
annotate. The slew misses are hold buffers on long wires at the slow corner.
They appear only on extracted wires, which the ECO of this run did not see.

Fix. The buffers are now named ``clock_macro_buffer_N`` and their nets
``clock_macro_net_N``. The ECO stage reads its extraction back through a SPEF
and runs ``repair_design`` ahead of the hold repair. The record file is written
by the next whole run with ``--record``.

The passing checks and the main figures of this run are listed below.

================================ ==============================================
Item                             R2
================================ ==============================================
Passed                           lock, size, design, placement, bench,
                                 coverage, grid, macros, lvs, slack, corners,
                                 routing, drc, exceptions, constrained, clocks,
                                 sdc, mutants, goals, faults
Setup slack, func SS             +25.4 ps
Hold slack, worst (func FF)      +7.1 ps
Shift mode setup and hold        +295.9 ps, +7.1 ps
Clock latency, skew, port skew   262 ps, 56 ps, 32 ps (SS)
Clock slew at registers (TT)     32.7 ps
Router violations, DRC markers   0, 0 beyond the stock ones
Die                              423.954 um x 144.180 um (61,126 um2)
Utilisation                      53.2%
Mutants caught                   28 of 30, control 17 of 20
Lines, branches covered          99.0%, 95.5%
================================ ==============================================

Not judged in this run because the netlist could not be read: gate-level
simulation, equivalence of the final netlist, crossings, power and IR drop.
