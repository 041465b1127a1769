# ============================================================================
# guard_band.tcl : flow against sign-off slack at the worst endpoints
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} { read_spef -corner $corner $::env(INPUT_SPEF) }

# Either the ENDPOINT_COUNT worst endpoints, or every endpoint within
# ENDPOINT_WINDOW ps of the worst
set count  [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 0}]
set window [expr {[info exists ::env(ENDPOINT_WINDOW)] ? $::env(ENDPOINT_WINDOW) : 0}]
if {($count > 0) == ($window > 0)} {
  puts "Error: give ENDPOINT_COUNT or ENDPOINT_WINDOW"
  exit 1
}

# The sign-off's slack of every endpoint, in ns, from its table of one mode
# and corner
proc signoff_slacks {file delay} {
  set rows {}
  set table [open $file]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay} continue
    lappend rows [list [lindex $fields 4] [lindex $fields 5]]
  }
  close $table
  if {[llength $rows] == 0} {
    puts "Error: no $delay slack rows in $file"
    exit 1
  }
  return [lsort -real -index 0 $rows]
}

proc flow_slack {endpoint corner delay} {
  if {[string first / $endpoint] < 0} {
    set object [get_ports $endpoint]
  } else {
    set object [get_pins [string map {\[ \\\[ \] \\\]} $endpoint]]
  }
  set worst ""
  foreach path [find_timing_paths -to $object -corner $corner -path_delay $delay] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    puts "Error: the flow times no $delay path to $endpoint"
    exit 1
  }
  return $worst
}

set report [open $::env(REPORT) w]
puts $report "check\tcorner\tendpoint\tsignoff_ps\tflow_ps\tflow_minus_signoff_ps"
foreach {check corner signoff_corner delay} {setup slow SS max hold fast FF min} {
  set rows [signoff_slacks $::env(SIGNOFF_DIR)/timing/func/$signoff_corner/sta.tsv $delay]
  if {$window > 0} {
    set limit [expr {[lindex $rows 0 0] + $window / 1000.0}]
    set selected {}
    foreach row $rows {
      if {[lindex $row 0] <= $limit} { lappend selected $row }
    }
  } else {
    set selected [lrange $rows 0 [expr {$count - 1}]]
  }
  set optimism -1e30
  set pessimism 1e30
  set sum 0.0
  foreach row $selected {
    lassign $row signoff endpoint
    set signoff [expr {$signoff * 1000.0}]
    set flow [flow_slack $endpoint $corner $delay]
    set difference [expr {$flow - $signoff}]
    set optimism  [expr {max($optimism, $difference)}]
    set pessimism [expr {min($pessimism, $difference)}]
    set sum [expr {$sum + $difference}]
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%+.3f" $check $signoff_corner $endpoint $signoff $flow $difference]
  }
  puts [format "guard_band: %s at %s, %d endpoints from %.3f ps, flow minus sign-off from %+.3f to %+.3f ps, mean %+.3f ps" \
          $check $signoff_corner [llength $selected] [expr {[lindex $selected 0 0] * 1000.0}] $pessimism $optimism \
          [expr {$sum / [llength $selected]}]]
}
close $report
