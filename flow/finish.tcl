# ============================================================================
# finish.tcl : fill, supply connections and final views
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# The final database and DEF are written before extraction, which drops the
# router's patches.
save_stage $top

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
report_stage $top
