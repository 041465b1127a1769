# ============================================================================
# floorplan_trial.tcl : region density and global route of a placement
# ============================================================================

# A trial floorplan is judged on its placed database before the clock tree:
# the cell density of each region's placeable area, and a global route with
# the route stage's layers and adjustment. The congestion report goes next
# to REPORT, and the run fails on overflow only when MAX_OVERFLOW is set.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set halo_x  $::env(MACRO_ROWS_HALO_X)
set halo_y  $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The capture region ends at the east edge of its last column and the
# history region starts at the west edge of its first. The spines are the
# strips between the north and south macro rows of each region.
set groups {
  capture {^u_capture_buffer\.g_bank}
  factor  {^u_factor_store\.g_[rd]bank}
  history {^u_weight_history\.g_bank}
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  set group ""
  foreach {label pattern} $groups {
    if {[regexp $pattern $name]} { set group $label }
  }
  if {$group eq ""} { error "floorplan_trial: macro $name in no group" }
  dict lappend macros $group [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc extent {boxes} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
  }
  list $x0 $y0 $x1 $y1
}

# The south row's top and the north row's bottom of a group
proc spine_of {boxes} {
  global core_y0 core_y1
  set low $core_y0
  set high $core_y1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 - $core_y0 < $core_y1 - $y1} {
      set low [expr {max($low, $y1)}]
    } else {
      set high [expr {min($high, $y0)}]
    }
  }
  list $low $high
}

lassign [extent [dict get $macros capture]] capture_x0 - capture_x1 -
lassign [extent [dict get $macros history]] history_x0 - - -
lassign [spine_of [dict get $macros capture]] capture_low capture_high
lassign [spine_of [dict get $macros factor]] factor_low factor_high

set regions [list \
  west_strip    [list $core_x0 $core_y0 $capture_x0 $core_y1] \
  capture       [list $capture_x0 $core_y0 $capture_x1 $core_y1] \
  capture_spine [list $capture_x0 $capture_low $capture_x1 $capture_high] \
  pe            [list $capture_x1 $core_y0 $history_x0 $core_y1] \
  factor_spine  [list $capture_x1 $factor_low $history_x0 $factor_high] \
  history       [list $history_x0 $core_y0 $core_x1 $core_y1] \
  block         [list $core_x0 $core_y0 $core_x1 $core_y1]]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

# ----------------------------------------------------------------------------
# Density of the placeable area
# ----------------------------------------------------------------------------

# Placeable area is the region less its macros and their halos. Cells are
# counted by their centre, fill and taps left out.
set blocked {}
foreach group [dict keys $macros] {
  foreach box [dict get $macros $group] {
    lassign $box x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  }
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  lappend cells [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
}

set lines {}
lappend lines [format "%-14s %-28s %10s %10s %8s" region "box (um)" "placeable" "cells" density]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $blocked { set area [expr {$area - [overlap $box $macro]}] }
  set used 0.0
  foreach cell $cells {
    lassign $cell x y a
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set used [expr {$used + $a}] }
  }
  lappend lines [format "%-14s %-28s %10.0f %10.0f %7.1f%%" $name \
    [format "%.1f-%.1f x %.1f-%.1f" $x0 $x1 $y0 $y1] $area $used [expr {100.0 * $used / $area}]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
set congestion [file rootname $::env(REPORT)]_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

set overflow 0
set report_lines [split [exec cat $congestion] \n]
set overflow [expr {[llength [lsearch -all -regexp $report_lines {violation type}]]}]
lappend lines "global route: $overflow congested areas in [file tail $congestion]"
set wire 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set wire [expr {$wire + max([microns [$box dx]], [microns [$box dy]])}]
  }
}
lappend lines [format "global route: %.0f um of guides" $wire]
write_guides [file rootname $::env(REPORT)].guide

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[info exists ::env(MAX_OVERFLOW)] && $overflow > $::env(MAX_OVERFLOW)} {
  puts "FAIL floorplan_trial: $overflow congested areas"
  exit 1
}
