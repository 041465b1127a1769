# ============================================================================
# endpoint_slack.tcl : worst setup and hold slack at chosen endpoints
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

set pins [get_pins -hierarchical $::env(ENDPOINTS)]
if {[llength $pins] == 0} {
  puts "FAIL no endpoint matches $::env(ENDPOINTS)"
  exit 1
}

set out [open $::env(REPORT) w]
puts $out "database $::env(INPUT_DB)"
puts $out "endpoints $::env(ENDPOINTS) ([llength $pins] pins)"
foreach {check corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $check -corner $corner -to $pins] 0]
  if {$path eq ""} {
    puts "FAIL no $check path at the $corner corner"
    exit 1
  }
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  puts $out [format "%-5s %-4s %8.1f ps  %s" $label $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
puts "PASS endpoint slack written to $::env(REPORT)"
