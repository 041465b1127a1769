# ============================================================================
# unconstrained.tcl : endpoints that one mode leaves untimed
# ============================================================================

# Writes the endpoints of the placed design that the mode's constraints leave
# untimed. A path bounded by set_max_delay counts as timed. An endpoint must
# be timed in at least one mode, which the Makefile checks across the lists.

source flow/common.tcl
set ::env(SDC_FUNC) $::env(SDC_MODE)
load_design
estimate_parasitics -placement

set listing $::env(REPORT).check
check_setup -verbose -unconstrained_endpoints > $listing

set untimed {}
set file [open $listing]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
  if {[llength $pins] == 0} { error "unconstrained: cannot find $name" }
  with_output_to_variable path { report_checks -to $pins -path_delay max -format end }
  if {[regexp {slack|MET|VIOLATED} $path]} continue
  lappend untimed $name
}
close $file

set report [open $::env(REPORT) w]
foreach name [lsort -ascii $untimed] { puts $report $name }
close $report
puts "unconstrained: [llength $untimed] endpoints untimed in [file tail $::env(SDC_MODE)]"
