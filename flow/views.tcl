# ============================================================================
# views.tcl : LEF abstract and Liberty views of the routed block
# ============================================================================

set top      $::env(DESIGN_TOP)
set view     $::env(VIEW)
set view_dir $::env(STAGE_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $::env(INPUT_DB)
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With all three in one session the
# fast view was written with the slow corner's minimum period.
set corner $view
set corner_libs [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]

define_corners $corner
foreach lib $::env($corner_libs) { read_liberty -corner $corner $lib }
foreach lib $::env(MACRO_LIBS)   { read_liberty -corner $corner $lib }

read_db $::env(INPUT_DB)

# The constraints come without set_driving_cell, so that the delay of a
# driver on the clock port cannot enter the arcs of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef -corner $corner $::env(INPUT_SPEF)

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top \
  $view_dir/${top}_$corner.lib
