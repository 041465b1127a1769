.. ============================================================================
.. r4_ir_drop.rst : sign-off run with every check passing but two
.. ============================================================================

====================================================
R4: everything but the RTL comparison and IR drop
====================================================

The flow was rebuilt at commit 22f911f (macro clock pins fed only from ungated
leaves) from the clock tree on, and the whole sign-off was run with
``--record``. The verdict was SIGNOFF FAIL with 27 checks
passed and two failed. Gate-level simulation of all nine runs now passes on the
synthesized and the final netlist from three random starts and from all ones,
with the same figures as the RTL (rmw_cycles 8, restore_cycles 3,
reestimate_cycles 20,861, at most 20,863).

The failing items are given below.

========= =====================================================================
Check     Report
========= =====================================================================
ir        ``drop/VDD: 7.1649 % (at most 3), 50.2 mV at
          u_factor_store.g_rbank[3].u_regfile.u_macro (288.142, 125.064)``,
          and 6.72% on VSS at the same macro
rtl       ``registers: 693 of 10774 registers' next states differ from the
          RTL: g_pe[0].u_internal_pe.s_xj_im_3[0] ...``
========= =====================================================================

IR drop. The drop is 10 to 16 mV over most of the block and 37 to 50 mV only
in the north and south macro rows of the factor region (x 200 to 320 um). A
query of the final database found no M7 strap over the register file R3 (8.4 um
wide): its M5 and M6 straps reach M7 only at the next M7 strap, up to 21.6 um
away along 0.288 um of M6, and the narrow channels between the register files
cut the M1 and M2 rails. The fix is an M7 and M8 pitch of 10.8 um and an M9
pitch of 21.6 um (run R5). Note that the power of this run is 159 mW, of which
132 mW is the macros': the Liberty of the platform's macros gives 91.6 mW, and
the sign-off adds the specification's 2.5 mW and 1.2 mW estimates (40.8 mW in
all) to each macro on top of it.

RTL comparison. The 693 unmatched registers are multiplier stages of the
internal PE, the snapshot and row registers of the scheduler, and the word
registers of the flush unit, which synthesis merges and restructures. The
equivalence check of the flow proves the placed netlist equal to the RTL, and
the sign-off's own equivalence check (PASS in this run) proves the final
netlist equal to the synthesized one. The three units are listed as retimed in
the sign-off configuration, so that their fan-out rests on the random runs.

The figures of the run are listed below.

================================ ==============================================
Item                             R4
================================ ==============================================
Setup slack, func SS             +26.4 ps
Hold slack, worst (FF)           +11.8 ps
Shift mode setup                 +292.5 ps
Clock latency, skew, port skew   267 ps, 44 ps, 16 ps
Clock slew at registers (TT)     33.7 ps
Placed cells, cell area          65,026, 9,901 um2 (macros 21,201 um2)
Utilisation                      53.4%
Power (TT, workload)             159.3 mW, of which macros 132.4 mW
Router violations, DRC           0, 0 beyond the stock markers
Mutants caught                   28 of 30, control 17 of 20
Lines, branches covered          99.0%, 95.5%
================================ ==============================================
