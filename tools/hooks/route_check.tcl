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
foreach block [lrange [split [string map [list "violation type:" \x01] $route_check_text] \x01] 1 end] {
  if {![regexp {^\s*(\S+)\s+srcs:\s*([^\n]*)\n\s*bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( [-0-9.]+, [-0-9.]+ \) on Layer (\S+)} \
        $block -> type sources x y layer]} {
    error "route_check: unparsed violation in $route_check_report: [string range $block 0 80]"
  }
  lappend route_check_found [list $type [string trim $sources] $layer $x $y]
}
if {[llength $route_check_found] != [regexp -all -line {^violation type:} $route_check_text]} {
  error "route_check: [llength $route_check_found] violations parsed in $route_check_report"
}

set route_check_waived {}
if {[info exists ::env(ROUTE_CHECK_WAIVED)] && $::env(ROUTE_CHECK_WAIVED) ne ""} {
  set route_check_file [open $::env(ROUTE_CHECK_WAIVED)]
  while {[gets $route_check_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "route_check: unparsed waiver line $line" }
    lappend route_check_waived [lrange $fields 0 4]
  }
  close $route_check_file
}

set route_check_count 0
foreach violation $route_check_found {
  if {$violation in $route_check_waived} {
    puts "route_check: waived $violation"
  } else {
    puts "route_check: violation $violation"
    incr route_check_count
  }
}
foreach waiver $route_check_waived {
  if {$waiver ni $route_check_found} {
    puts "route_check: waiver not found $waiver"
    incr route_check_count
  }
}
if {$route_check_count > 0} {
  error "route_check: $route_check_count violations or stale waivers in $route_check_report"
}
puts "route_check: 0 violations, [llength $route_check_waived] waived"
