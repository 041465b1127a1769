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

# Each register of REGISTERS: slack at its data input and the clock arrival
# at its clock pin, read from the capture side of the worst path
if {[info exists ::env(REGISTERS)] && $::env(REGISTERS) ne ""} {
  set period [get_property [get_clocks clk] period]
  puts $out [format "%-44s %-6s %-4s %8s %10s" register check corner slack clock]
  foreach register $::env(REGISTERS) {
    set data [get_pins -quiet "$register/D"]
    if {[llength $data] == 0} {
      puts "FAIL register $register has no data pin"
      exit 1
    }
    foreach {check corner} {max slow min fast} {
      with_output_to_variable text {
        report_checks -path_delay $check -corner $corner -to $data -format full_clock_expanded
      }
      set arrival ""
      foreach line [split $text \n] {
        if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+\^\s+(\S+)/CLK\s} $line -> time pin] \
              && $pin eq $register} {
          set arrival $time
        }
      }
      if {$arrival eq "" || ![regexp {([-\d.]+)\s+slack} $text -> slack]} {
        puts "FAIL no $check path with a clock arrival at $register"
        exit 1
      }
      if {$check eq "max"} { set arrival [expr {$arrival - $period}] }
      puts $out [format "%-44s %-6s %-4s %8.1f %10.1f" $register \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack $arrival]
    }
  }
}
close $out
puts "PASS endpoint slack written to $::env(REPORT)"
