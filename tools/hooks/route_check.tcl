# ============================================================================
# route_check.tcl : laypnr rule check of a routed database
# ============================================================================

# The router's own rule check, with no wire changed; any violation fails.
detailed_route -check_only -output_drc $route_check_report
set route_check_file [open $route_check_report]
set route_check_count [regexp -all -line {^violation type:} [read $route_check_file]]
close $route_check_file
if {$route_check_count > 0} {
  error "route_check: $route_check_count violations in $route_check_report"
}
puts "route_check: 0 violations"
