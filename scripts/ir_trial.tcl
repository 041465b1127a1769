# ============================================================================
# ir_trial.tcl : static IR-drop estimate of a placed layout
# ============================================================================

# The sign-off takes the workload's power and the supply voltage at the
# typical corner, so the estimate does too.
foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)

# The platform gives M8 and M9 no resistance, which stops the analysis.
# They take M7's 0.4 ohm a square, as the sign-off does.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $layer] getResistance] <= 0} { error "ir_trial: $layer has no resistance" }
}

# ----------------------------------------------------------------------------
# Limits and macro estimates
# ----------------------------------------------------------------------------

set total_mw [expr {double($::env(POWER_MW))}]
set estimates {}
set limit_pct ""
set section ""
set limits_file [open $::env(LIMITS)]
foreach line [split [read $limits_file] \n] {
  if {[regexp {^\s*\[([^\]]*)\]} $line -> section]} { continue }
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master mw]} {
    dict set estimates $master $mw
  }
  if {$section eq "limits"} { regexp {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)} $line -> limit_pct }
}
close $limits_file
if {$limit_pct eq ""} { error "ir_trial: no ir_drop_pct in $::env(LIMITS)" }

# ----------------------------------------------------------------------------
# Supply voltage
# ----------------------------------------------------------------------------

set supply ""
foreach lib [get_libs *] {
  set conditions [[sta::find_liberty [get_name $lib]] default_operating_conditions]
  if {$conditions eq "NULL"} { error "ir_trial: [get_name $lib] has no operating conditions" }
  set volts [format %.3f [$conditions voltage]]
  if {$supply eq ""} { set supply $volts }
  if {$volts != $supply} { error "ir_trial: [get_name $lib] is at $volts V, not $supply V" }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Every net toggles at one rate, chosen so that the block draws POWER_MW.
# Each macro draws its Liberty power plus the specification's estimate, and
# the cells are scaled for what the search leaves over.
set scene  [sta::cmd_scene]
set macros {}
set cells  {}
set macro_estimates 0.0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    if {![dict exists $estimates [$master getName]]} {
      error "ir_trial: no power estimate for macro [$master getName]"
    }
    set macro_estimates [expr {$macro_estimates + 1e-3 * [dict get $estimates [$master getName]]}]
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] == 0 || [llength $cells] == 0} { error "ir_trial: no macros or no cells in $::env(INPUT_DB)" }

proc power_of {instances} {
  set sum 0.0
  foreach inst $instances { set sum [expr {$sum + [lindex [sta::instance_power $inst $::scene] 3]}] }
  return $sum
}

proc set_activity {activity} {
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
}

set target    [expr {1e-3 * $total_mw - $macro_estimates}]
set instances [concat $macros $cells]
set low  0.0
set high 1.0
set_activity $low
set low_power [power_of $instances]
set_activity $high
set high_power [power_of $instances]
if {$target < $low_power || $target > $high_power} {
  error [format "ir_trial: the block draws %.2f to %.2f mW over all activities, not %.2f mW" \
           [expr {1e3 * ($low_power + $macro_estimates)}] [expr {1e3 * ($high_power + $macro_estimates)}] $total_mw]
}
for {set step 0} {$step < 30} {incr step} {
  set activity [expr {($low + $high) / 2}]
  set_activity $activity
  if {[power_of $instances] < $target} { set low $activity } else { set high $activity }
}
set macro_liberty [power_of $macros]
set scale [expr {($target - $macro_liberty) / [power_of $cells]}]

set watts {}
foreach inst $macros {
  set name [get_full_name $inst]
  dict set watts $name [expr {[power_of [list $inst]] + 1e-3 * [dict get $estimates [get_property $inst ref_name]]}]
}
foreach inst $cells {
  dict set watts [get_full_name $inst] [expr {$scale * [power_of [list $inst]]}]
}

# A placed layout has no clock tree, so each clock gate still drives every
# sink of its gated clock and takes that net's switching power in one spot.
# That power is spread over the sinks, beside which the leaf buffers of the
# tree will stand.
set gates 0
foreach inst $cells {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {![llength $cell] || ![get_property $cell is_clock_gate]} { continue }
  set sinks {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { continue }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend sinks [get_full_name [get_cells -of_objects $load]]
    }
  }
  set sinks [lsort -unique $sinks]
  if {![llength $sinks]} { continue }
  set name [get_full_name $inst]
  set switching [expr {$scale * [lindex [sta::instance_power $inst $scene] 1]}]
  dict set watts $name [expr {[dict get $watts $name] - $switching}]
  set share [expr {$switching / [llength $sinks]}]
  foreach sink $sinks { dict set watts $sink [expr {[dict get $watts $sink] + $share}] }
  incr gates
}

set block_power 0.0
dict for {name power} $watts {
  set_pdnsim_inst_power -inst $name -power $power
  set block_power [expr {$block_power + $power}]
}
set cell_sum [expr {$block_power - $macro_liberty - $macro_estimates}]
if {abs(1e3 * $block_power - $total_mw) > 0.001 * $total_mw} {
  error [format "ir_trial: instance powers add up to %.2f mW, not %.2f mW" [expr {1e3 * $block_power}] $total_mw]
}

# ----------------------------------------------------------------------------
# Static drop per supply net
# ----------------------------------------------------------------------------

# Each net is fed over its M9 pins, which pdngen draws along the full length
# of the top straps, as the sign-off feeds them.
set supplies {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { dict set supplies [$net getName] $supply }
    GROUND { dict set supplies [$net getName] 0.0 }
  }
}
if {[dict size $supplies] == 0} { error "ir_trial: no supply net in $::env(INPUT_DB)" }
dict for {name volts} $supplies { set_pdnsim_net_voltage -net $name -voltage $volts }

set macro_names [lmap inst $macros { get_full_name $inst }]
set results {}
dict for {name volts} $supplies {
  set net [$block findNet $name]
  set layers {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[llength $layers] == 0} { error "ir_trial: $name has no pins" }
  if {[lsort -unique $layers] ne "M9"} { error "ir_trial: $name has pins on [lsort -unique $layers], not on M9 alone" }

  set voltage_file [file rootname $::env(REPORT)].$name.csv
  file delete $voltage_file
  analyze_power_grid -net $name -voltage_file $voltage_file

  set worst [dict create macro {} cell {}]
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} { error "ir_trial: unreadable line in $voltage_file: $line" }
    set kind [expr {[string map {\\ {}} $instance] in $macro_names ? "macro" : "cell"}]
    set drop [expr {abs($voltage - $volts)}]
    set last [dict get $worst $kind]
    if {$last eq "" || $drop > [lindex $last 0]} { dict set worst $kind [list $drop $x $y $instance] }
  }
  close $csv
  dict for {kind found} $worst {
    if {$found eq ""} { error "ir_trial: $voltage_file holds no $kind pin" }
  }
  dict set results $name $worst
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "database $::env(INPUT_DB)"
lappend lines "typical corner at $supply V, each supply net fed over its M9 pins"
lappend lines ""
lappend lines [format "%-30s %10s" "power" "mW"]
lappend lines [format "%-30s %10.2f" "macros, Liberty" [expr {1e3 * $macro_liberty}]]
lappend lines [format "%-30s %10.2f" "macros, estimates" [expr {1e3 * $macro_estimates}]]
lappend lines [format "%-30s %10.2f" "standard cells" [expr {1e3 * $cell_sum}]]
lappend lines [format "%-30s %10.2f" "block" [expr {1e3 * $block_power}]]
lappend lines [format "activity %.4f on every net, cell power scaled by %.4f" $activity $scale]
lappend lines "switching power of $gates clock gates spread over their sinks"
lappend lines ""
lappend lines [format "%-6s %-6s %9s %9s %9s %9s %9s  %s" net kind supply_V drop_mV drop_pct x_um y_um instance]
set worst_pct 0.0
set worst_net ""
dict for {name worst} $results {
  dict for {kind found} $worst {
    lassign $found drop x y instance
    set pct [expr {100.0 * $drop / $supply}]
    if {$pct > $worst_pct} {
      set worst_pct $pct
      set worst_net $name
    }
    lappend lines [format "%-6s %-6s %9.3f %9.2f %9.2f %9.2f %9.2f  %s" $name $kind [dict get $supplies $name] \
                     [expr {1e3 * $drop}] $pct $x $y $instance]
  }
}
lappend lines ""
lappend lines [format "ir_trial: worst static drop %.2f%% of %s V on %s, limit %s%%" \
                 $worst_pct $supply $worst_net $limit_pct]

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [lindex $lines end]
