# ============================================================================
# port_slack.tcl : worst setup and hold slack of every port
# ============================================================================

# One row a signal port, in ps: the worst path from an input or to an
# output, or "none" where no path is timed. Supply ports are left out. The
# slack of a path is read before the next search, because a new search
# frees the path objects of the last one.
proc write_port_slack {file_name} {
  set ports {}
  foreach port [get_ports *] { dict set ports [get_full_name $port] $port }

  set rows {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output bidirect}} continue
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set row [list $name $direction]
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend row none none
        continue
      }
      set path [lindex $paths 0]
      lappend row [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
    if {[string first , [join $row]] >= 0} { error "write_port_slack: comma in a name: $row" }
    lappend rows [join $row ,]
  }

  set handle [open $file_name w]
  puts $handle "port,direction,setup_ps,setup_endpoint,hold_ps,hold_endpoint"
  puts $handle [join $rows \n]
  close $handle
  return [llength $rows]
}
