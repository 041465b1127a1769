# ============================================================================
# eco.tcl : setup and hold fixes on the routed database
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Parasitics of the routed design
# ----------------------------------------------------------------------------

# Extraction reaches the timer only through a SPEF that is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The repair runs only on a miss, since the repair of a design that meets
# timing resizes and swaps the threshold of most cells for area and leakage.
remove_fillers
global_route -start_incremental

# Slew and capacitance first: hold buffers on long wires broke the slew limit
# at the slow corner once the wires were extracted. scan_en is held by case
# analysis in both modes, so the timer gave its tree no slew and the repair
# passed it by, while the sign-off found 0.46 ns at clock gate SE pins (run
# R5). The case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Where SCAN_ENABLE_BEHIND_TREE is set, the scan enables that this repair
# left on the port net join the tree, which times them in mode shift.
set scan_enable_nets {}
if {[info exists ::env(SCAN_ENABLE_BEHIND_TREE)] && $::env(SCAN_ENABLE_BEHIND_TREE) eq "1"} {
  source flow/scan_enable_sinks.tcl
  set scan_enable_nets [move_scan_enable_sinks $block]
}
if {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Only new and resized cells may move while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net $scan_enable_nets { dict set touched [$net getName] $net }
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $stage_dir/eco_drc.rpt
global_connect

save_stage eco
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef
report_stage eco
