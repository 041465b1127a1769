# ============================================================================
# route_check.tcl : laypnr rule check of a routed database
# ============================================================================

# The router's own rule check, with no wire changed; any violation fails,
# but for those that ROUTE_CHECK_WAIVED lists by type, source, layer and
# place. A listed violation that the check does not find fails as well.
detailed_route -check_only -output_drc $route_check_report
set route_check_file [open $route_check_report]
set route_check_text [read $route_check_file]
close $route_check_file

set route_check_found {}
# The script runs inside the flow's session, so its names carry a prefix.
foreach route_check_entry [lrange [split [string map [list "violation type:" \x01] $route_check_text] \x01] 1 end] {
  if {![regexp {^\s*(\S+)\s+srcs:\s*([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*[-0-9.]+,\s*[-0-9.]+\s*\) on Layer (\S+)} \
        $route_check_entry -> route_check_type route_check_sources route_check_x route_check_y route_check_layer]} {
    error "route_check: unparsed violation in $route_check_report: [string range $route_check_entry 0 80]"
  }
  lappend route_check_found [list $route_check_type [string trim $route_check_sources] $route_check_layer \
    $route_check_x $route_check_y]
}
if {[llength $route_check_found] != [regexp -all -line {^violation type:} $route_check_text]} {
  error "route_check: [llength $route_check_found] violations parsed in $route_check_report"
}

set route_check_waived {}
if {[info exists ::env(ROUTE_CHECK_WAIVED)] && $::env(ROUTE_CHECK_WAIVED) ne ""} {
  set route_check_file [open $::env(ROUTE_CHECK_WAIVED)]
  while {[gets $route_check_file route_check_line] >= 0} {
    if {[string match #* $route_check_line] || [string trim $route_check_line] eq ""} continue
    set route_check_fields [split $route_check_line \t]
    if {[llength $route_check_fields] != 6} { error "route_check: unparsed waiver line $route_check_line" }
    lappend route_check_waived [lrange $route_check_fields 0 4]
  }
  close $route_check_file
}

set route_check_count 0
foreach route_check_violation $route_check_found {
  if {$route_check_violation in $route_check_waived} {
    puts "route_check: waived $route_check_violation"
  } else {
    puts "route_check: violation $route_check_violation"
    incr route_check_count
  }
}
foreach route_check_waiver $route_check_waived {
  if {$route_check_waiver ni $route_check_found} {
    puts "route_check: waiver not found $route_check_waiver"
    incr route_check_count
  }
}
if {$route_check_count > 0} {
  error "route_check: $route_check_count violations or stale waivers in $route_check_report"
}
puts "route_check: 0 violations, [llength $route_check_waived] waived"
