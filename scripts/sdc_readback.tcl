# ============================================================================
# sdc_readback.tcl : standalone SDC read on the hand-off views
# ============================================================================

set top      $::env(DESIGN_TOP)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Kit views and the block's netlist and parasitics
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

set corner_libs [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]
foreach lib $::env($corner_libs) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS)   { read_liberty $lib }

read_verilog $view_dir/$top.v
link_design $top
read_spef $view_dir/$top.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The markers bound the lines that the verdict reads for warnings.
puts "sdc_readback: begin $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "sdc_readback: error $message"
  exit 1
}
puts "sdc_readback: end"

# Each clock's period as read, for the comparison with the limits
foreach clock [all_clocks] {
  puts [format "sdc_readback: clock %s period %.3f ps" [get_name $clock] [get_property $clock period]]
}

# ----------------------------------------------------------------------------
# Port paths, for the record
# ----------------------------------------------------------------------------

foreach {label side ports} {
  "input setup"  max from
  "input hold"   min from
  "output setup" max to
  "output hold"  min to
} {
  set objects [expr {$ports eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set path [find_timing_paths -$ports $objects -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    puts "sdc_readback: $label no timed path"
    continue
  }
  puts [format "sdc_readback: %s worst slack %.1f ps at %s" $label \
    [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
}

# ----------------------------------------------------------------------------
# Slack of every port, for the comparison with the flow
# ----------------------------------------------------------------------------

if {[info exists ::env(PORT_SLACK)]} {
  source [file join [file dirname [info script]] port_slack.tcl]
  puts "sdc_readback: port slack of [write_port_slack $::env(PORT_SLACK)] ports written"
}
