# ============================================================================
# path_classes.tcl : setup slack by path class on a placed layout
# ============================================================================

# The placed database is timed at the slow corner under ideal clocks, as the
# placement stage sees it. Every endpoint within WINDOW ps of the period is
# classed by its start and end, and each class gives its worst path and its
# counts below 0 and below -40 ps.
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set window  [expr {double($::env(WINDOW))}]
set report  [open $::env(REPORT) w]

proc unit_of {name} {
  foreach part [split [lindex [split $name /] 0] .] {
    if {[string match u_* $part] || [string match g_pe* $part]} { return $part }
  }
  return top
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { return macro }
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {[llength $cell] && [get_property $cell is_clock_gate]} { return gate }
  return reg
}

proc classify {start end} {
  set start_kind [kind_of $start]
  set end_kind   [kind_of $end]
  set start_name [get_full_name $start]
  set start_unit [unit_of $start_name]
  set end_unit   [unit_of [get_full_name $end]]
  set pe_units   {u_boundary_pe g_pe[0]}
  if {"port" in [list $start_kind $end_kind]} { return port }
  if {$start_kind eq "macro"} { return sram_read }
  if {[string match u_reset_sync.* $start_name]} { return reset }
  if {$end_kind eq "gate"} { return gate_enable }
  if {$end_kind eq "macro" && $end_unit eq "u_factor_store"} { return crossbar }
  if {$start_unit ne $end_unit && "u_factor_store" in [list $start_unit $end_unit]} { return crossbar }
  if {$start_unit in $pe_units && $end_unit in $pe_units} { return pe_arithmetic }
  if {$end_unit eq "u_scheduler"} { return scheduler }
  return other
}

# ----------------------------------------------------------------------------
# Endpoints near the period
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $window]

set classes {pe_arithmetic reset gate_enable scheduler crossbar sram_read port other}
foreach class $classes {
  set worst($class) {}
  set below_zero($class) 0
  set below_40($class) 0
  set count($class) 0
}

foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set slack [get_property $path slack]
  set class [classify $start $end]
  incr count($class)
  if {$slack < 0} { incr below_zero($class) }
  if {$slack < -40} { incr below_40($class) }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

puts $report [format "%-14s %9s %6s %6s %6s  %s" class worst_ps paths "<0" "<-40" "worst path"]
set total_zero 0
set total_40 0
foreach class $classes {
  incr total_zero $below_zero($class)
  incr total_40 $below_40($class)
  if {$worst($class) eq ""} {
    puts $report [format "%-14s %9s %6d %6d %6d  %s" $class "-" 0 0 0 "no endpoint within $window ps"]
    continue
  }
  lassign $worst($class) slack start end
  puts $report [format "%-14s %9.1f %6d %6d %6d  %s -> %s" $class $slack $count($class) \
                  $below_zero($class) $below_40($class) $start $end]
}
puts $report [format "path_classes: %d endpoints within %.0f ps of failing, %d below 0 ps, %d below -40 ps" \
                [llength $paths] $window $total_zero $total_40]
close $report
