# ============================================================================
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from tools.mk
# ----------------------------------------------------------------------------

set top        $::env(DESIGN_TOP)
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set report_dir $::env(SYNTH_REPORTS)
set sources    [split [string trim $::env(RTL_FILES)]]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so that flops, ties and clock buffers default to it; the
# macros come last because the first file sets the units.
foreach lib $::env(LIB_SLOW_LVT)  { read_liberty $lib }
foreach lib $::env(LIB_SLOW_RVT)  { read_liberty $lib }
foreach lib $::env(LIB_SLOW_SLVT) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS)    { read_liberty $lib }

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin, and scan flops, latches and the small cells that
# crowd the pins are kept out of the netlist.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# The stock leakage price of 0.04 gave 48% SLVT cells on a trial netlist,
# against the 35% limit. At 0.15 the share fell to 23% at the same area.
set_layout_estimate -figures {leak_price 0.15}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that the netlist can be compared
# register by register with the RTL after layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$sources
link_design $top
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $report_dir
report_results
report_cell_usage -flat > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/checks.rpt
report_estimate > $report_dir/estimate.rpt
write_netlist -flat $netlist
