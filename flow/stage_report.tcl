# ============================================================================
# stage_report.tcl : a stage's timing report on a given SPEF
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} { read_spef -corner $corner $::env(INPUT_SPEF) }

report_stage $::env(REPORT_NAME)
puts "stage_report: $::env(REPORT_NAME) timed on [file tail $::env(INPUT_SPEF)]"
