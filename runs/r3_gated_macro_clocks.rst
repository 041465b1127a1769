.. ============================================================================
.. r3_gated_macro_clocks.rst : sign-off run that found gated macro clocks
.. ============================================================================

==========================================
R3: macro clocks behind clock gates
==========================================

The flow was rebuilt at commit 282ece7 from the clock tree on, with the macro
clock buffers renamed and ``repair_design`` ahead of the ECO's hold repair. The
ECO resized or added 2,121 cells and routed 4,193 nets again. The final layout
reported +15.2 ps of setup slack and +12.5 ps of hold slack on its read-back
extraction. The whole sign-off was started with ``--record`` and stopped after
25 minutes, once the gate-level results below had been read.

The items that failed are given below with the lines of the report.

============ ===================================================================
Check        Report
============ ===================================================================
gatesim      ``final/test=workload: fails from seed1, seed2, seed3, ones: BENCH
             FAIL edge 21380: update beam 0 subband 0: data 0000...``, and the
             same in the eight other runs on the final netlist. All nine pass
             on the synthesized netlist.
equiv        ``12 of 4494 macro inputs differ from the synthesised netlist:
             u_weight_history.g_bank[3].u_sram.u_macro/clk, ...
             u_factor_store.g_rbank[6].u_regfile.u_macro/rclk ...``
power, ir    ``the workload test=workload fails on the final netlist``
crossings    ``other/rst_n: matches no crossing``, the shift-mode entry
============ ===================================================================

Diagnosis. The clock tree stage takes the macro clock pins off the clock net,
builds the register tree, and then gives each macro a buffer fed from the
nearest leaf of that tree. The nearest leaf was chosen among every buffer that
drives flops, including the leaves behind the clock gates. Twelve macro clock
pins were so fed from gated clocks, and those SRAMs were clocked only while an
unrelated enable was high. The history read returned nothing, so every word of
the first update stream left the east port as zero. Timing, LVS, DRC and the
routing check all passed, because the netlist was consistent with itself. Only
the gate-level simulation and the equivalence of the macro pins showed it.
Crossings failed separately, because scan shift is not searched for crossings
and an entry for that mode matched nothing.

Fix. A leaf may feed a macro only if buffers alone lead from it back to the
clock pin. The stage stops with an error if no such leaf exists. The shift-mode
crossing entry is removed.

The checks that passed in this run were lock, design, size, placement,
structure, bench, coverage, grid, macros, parasitics, electrical, slack,
corners, lvs and routing. DRC, antenna, the timing-constraint checks, mutants,
faults and goals had not reported when the run was stopped.
