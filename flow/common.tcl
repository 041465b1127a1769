# ============================================================================
# common.tcl : corners, libraries and design loading for every stage
# ============================================================================

set top       $::env(DESIGN_TOP)
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "."}]
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------

define_corners slow typical fast
foreach lib $::env(LIB_SLOW)    { read_liberty -corner slow    $lib }
foreach lib $::env(LIB_TYPICAL) { read_liberty -corner typical $lib }
foreach lib $::env(LIB_FAST)    { read_liberty -corner fast    $lib }

# The macros have one typical view, which serves all three corners under the
# derates of the constraints.
foreach lib $::env(MACRO_LIBS) {
  foreach corner {slow typical fast} { read_liberty -corner $corner $lib }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc load_design {} {
  global top
  if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS)  { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $top
  }
  read_sdc $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set ::block [ord::get_db_block]
  set ::dbu   [$::block getDbUnitsPerMicron]
}

# ----------------------------------------------------------------------------
# Results of a stage
# ----------------------------------------------------------------------------

proc save_stage {name} {
  global stage_dir
  write_db      $stage_dir/$name.odb
  write_def     $stage_dir/$name.def
  write_verilog $stage_dir/$name.v
  write_sdc     $stage_dir/$name.sdc
}

proc report_stage {name} {
  global stage_dir
  set report $stage_dir/$name.rpt
  file delete $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  foreach corner {slow typical fast} {
    report_checks -path_delay min_max -corner $corner -format end -endpoint_count 1 >> $report
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
  report_design_area >> $report
}
