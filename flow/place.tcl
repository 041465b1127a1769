# ============================================================================
# place.tcl : timing-driven placement with scan stitching
# ============================================================================

source flow/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}

if {$unpowered > 0} { error "place: $unpowered supply pins are not connected" }

estimate_parasitics -placement
report_stage place
save_stage place
