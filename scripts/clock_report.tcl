# ============================================================================
# clock_report.tcl : clock insertion, skew and port register spread
# ============================================================================

# Every register clock pin is taken at the middle of its early and late
# arrival. Insertion is the latest late arrival, skew the spread of the
# middles, and the port registers are held to their distance from the mean
# of all registers. Macro clock pins are reported apart. The tree is timed on
# placement estimates, or on the extracted wires of INPUT_SPEF once routed.

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(INPUT_SPEF)]} {
  read_spef $::env(INPUT_SPEF)
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max      $::env(CLOCK_SKEW_MAX)
set port_max      $::env(CLOCK_PORT_SPREAD_MAX)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_report: no rising arrival at [get_full_name $pin] in $corner"
  }
  list $early $late
}

# Spare registers have their clock pins tied low, off the tree.
set registers {}
set macros {}
set spares 0
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {[llength $cell] == 0} continue
  if {[get_property $cell area] > 100.0} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend macros $pin }
    }
  } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    if {[string match spare_* [get_full_name $inst]]} {
      incr spares
      continue
    }
    lappend registers [get_pins -of_objects $inst -filter "is_clock == 1"]
  }
}
if {[llength $registers] == 0} { error "clock_report: no register clock pins found" }

set inputs  [get_ports {pilot_* cfg_in_valid cfg_in_data[*] cfg_out_ready beam_*}]
set outputs [get_ports {weight_* cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [$pin instance]] 1
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set failures 0
set lines {}
lappend lines [format "%-8s %9s %9s %9s %9s %9s %9s %11s %11s" \
  corner registers early mean late skew port_regs port_spread macro_range]

foreach corner {slow typical fast} {
  set middles {}
  set port_middles {}
  set earliest 1e9
  set latest  -1e9
  foreach pin $registers {
    lassign [arrival $pin $corner] early late
    set middle [expr {($early + $late) / 2}]
    lappend middles $middle
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend port_middles $middle }
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set spread 0.0
  foreach middle $port_middles { set spread [expr {max($spread, abs($middle - $mean))}] }

  set macro_low 1e9
  set macro_high -1e9
  foreach pin $macros {
    lassign [arrival $pin $corner] early late
    set macro_low  [expr {min($macro_low, ($early + $late) / 2 - $mean)}]
    set macro_high [expr {max($macro_high, ($early + $late) / 2 - $mean)}]
  }

  lappend lines [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9d %11.1f %5.0f to %-5.0f" \
    $corner [llength $middles] $earliest $mean $latest $skew [llength $port_middles] $spread $macro_low $macro_high]

  if {$latest > $insertion_max} {
    lappend lines "FAIL $corner insertion [format %.1f $latest] ps is above $insertion_max ps"
    incr failures
  }
  if {$skew > $skew_max} {
    lappend lines "FAIL $corner skew [format %.1f $skew] ps is above $skew_max ps"
    incr failures
  }
  if {$spread > $port_max} {
    lappend lines "FAIL $corner port registers lie [format %.1f $spread] ps from the mean, above $port_max ps"
    incr failures
  }
}

if {$spares > 0} { lappend lines "spare registers off the tree, not counted: $spares" }
lappend lines [expr {$failures ? "FAIL $failures clock targets missed" : "PASS insertion, skew and port register spread at every corner"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} { exit 1 }
