# ============================================================================
# target_check.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set length [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]

set results {}
set failures 0

proc result {name passed detail} {
  global results failures
  lappend results [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# A macro span is given as shares of the core length, or in micrometres
# from the core's west edge where SPAN_UNIT is um, as the floorplan reads it.
proc span_range {span} {
  global core_x0 core_x1
  lassign $span from to
  if {$::env(SPAN_UNIT) eq "um"} {
    return [list [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]]
  }
  if {$::env(SPAN_UNIT) ne "share"} { error "target check: SPAN_UNIT is $::env(SPAN_UNIT), not share or um" }
  set core_length [expr {$core_x1 - $core_x0}]
  list [expr {$core_x0 + $from * $core_length}] [expr {$core_x0 + $to * $core_length}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# Releases 1.x derive a 3:1 core from 50% starting utilization. A product
# with CORE_SIZE set keeps that core, and the compact one also holds the die
# area under DIE_AREA_MAX.
set aspect [expr {$length / $height}]
set fixed_core [expr {$::env(CORE_SIZE) ne ""}]
if {$fixed_core} {
  lassign $::env(CORE_SIZE) size_x size_y
  set size_ok   [expr {abs($length - $size_x) <= 0.005 && abs($height - $size_y) <= 0.005}]
  set aspect_ok [expr {abs($aspect / $::env(CORE_ASPECT_RATIO) - 1.0) <= 0.01}]
  result outline [expr {$size_ok && $aspect_ok}] \
    [format "core %.3f x %.3f um (set %s x %s), aspect %.3f (target %s within 1%%)" \
      $length $height $size_x $size_y $aspect $::env(CORE_ASPECT_RATIO)]
} else {
  result outline [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) < 0.01}] \
    [format "core %.2f x %.2f um, aspect %.3f (target %s)" $length $height $aspect $::env(CORE_ASPECT_RATIO)]
}

if {$::env(DIE_AREA_MAX) ne ""} {
  set die_length [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set die_area   [expr {$die_length * $die_height}]
  result "die area" [expr {$die_area <= $::env(DIE_AREA_MAX)}] \
    [format "die %.3f x %.3f um, %.1f um2 (at most %s um2)" $die_length $die_height $die_area $::env(DIE_AREA_MAX)]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($length * $height)}]
if {$fixed_core} {
  result utilization [expr {$utilization <= $::env(UTILIZATION_MAX)}] \
    [format "%.1f %% placed (at most %s %%), core fixed by size" $utilization $::env(UTILIZATION_MAX)]
} else {
  result utilization [expr {$utilization <= $::env(UTILIZATION_MAX) && $::env(CORE_UTILIZATION) == 50}] \
    [format "%.1f %% placed (at most %s %%), started from %s %%" $utilization $::env(UTILIZATION_MAX) $::env(CORE_UTILIZATION)]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pin edge of each orientation: the macros have their signal pins on the
# west edge of the LEF view.
set pin_side {R0 west MX west MY east R180 east}

set groups {
  capture {^u_capture_buffer\.g_bank\[\d+\]\.u_sram\.u_macro$}        fakeram7_64x256    8 CAPTURE_SPAN
  factor  {^u_factor_store\.g_[rd]bank\[\d+\]\.u_regfile\.u_macro$}  fakeregfile_128x64 9 FACTOR_SPAN
  history {^u_weight_history\.g_bank\[\d+\]\.u_sram\.u_macro$}       fakeram7_64x256    4 HISTORY_SPAN
}
set min_channel $::env(MACRO_CHANNEL_MIN)

foreach {group pattern master count span} $groups {
  set members {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name] && [[$inst getMaster] getName] eq $master} { lappend members $inst }
  }
  result "macros $group" [expr {[llength $members] == $count}] "[llength $members] of $count found"

  lassign [span_range $::env($span)] low high
  set low  [expr {$low - 0.5}]
  set high [expr {$high + 0.5}]
  set bad {}
  set unpaired {}
  foreach inst $members {
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    set name [string map {\\ ""} [$inst getName]]
    if {$x0 < $low || $x1 > $high} { lappend bad "$name outside x [format %.1f-%.1f $low $high]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed" }
    set south [expr {abs($y0 - $core_y0) < 0.1}]
    set north [expr {abs($y1 - $core_y1) < 0.1}]
    if {!$south && !$north} { lappend bad "$name not flush with the north or south core edge" }
    if {$south && $orient ni {R0 MY}} { lappend bad "$name is $orient in the south row" }
    if {$north && $orient ni {MX R180}} { lappend bad "$name is $orient in the north row" }

    # The pin edge must face a channel of at least the least width.
    set side [dict get $pin_side $orient]
    set edge [expr {$side eq "west" ? $x0 : $x1}]
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      set gap [expr {$side eq "west" ? $edge - $ox1 : $ox0 - $edge}]
      if {$gap > -0.01 && $gap < $min_channel} {
        lappend bad "$name faces [string map {\\ ""} [$other getName]] across [format %.1f $gap] um"
      }
    }
    if {$side eq "east" && $core_x1 - $x1 < $min_channel} { lappend bad "$name faces the east core edge" }
    if {$side eq "west" && $x0 - $core_x0 < $min_channel} { lappend bad "$name faces the west core edge" }

    # Mirrored pairs share a channel: the nearest macro of the same row on
    # the pin side faces back.
    set partner 0
    foreach other $members {
      if {$other eq $inst} continue
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      set gap [expr {$side eq "west" ? $edge - $ox1 : $ox0 - $edge}]
      if {$gap < 0 || $gap > 2 * $min_channel + 10} continue
      if {[dict get $pin_side [$other getOrient]] ne $side} { set partner 1 }
    }
    if {!$partner} { lappend unpaired $name }
  }
  if {[llength $unpaired] > 1} { lappend bad "[llength $unpaired] macros face no partner: [join $unpaired {, }]" }
  result "macros $group place" [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "in span, flush, pin edges on channels"}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Compared in database units, so that a cell that abuts a halo is not
# counted inside it by rounding
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_dx && [$box xMin] < [$mbox xMax] + $halo_dx &&
        [$box yMax] > [$mbox yMin] - $halo_dy && [$box yMin] < [$mbox yMax] + $halo_dy} {
      incr intruders
      set example [$inst getName]
      break
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells inside a macro halo of $halo_x x $halo_y um $example"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return {} }
  set box [lindex [$bpin getBoxes] 0]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]
}

proc edge_of {x y} {
  global die_x1 die_y1
  if {$x < 0.5} { return west }
  if {$x > $die_x1 - 0.5} { return east }
  if {$y < 0.5} { return south }
  if {$y > $die_y1 - 0.5} { return north }
  return inside
}

proc check_pins {label patterns edge {x_range {}} {y_range {}}} {
  set bad {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set place [pin_place $name]
    if {$place eq ""} { lappend bad "$name unplaced"; continue }
    lassign $place x y layer
    if {[edge_of $x $y] ne $edge} { lappend bad "$name on [edge_of $x $y]" ; continue }
    if {$x_range ne "" && ($x < [lindex $x_range 0] || $x > [lindex $x_range 1])} { lappend bad "$name at x [format %.1f $x]" }
    if {$y_range ne "" && ($y < [lindex $y_range 0] || $y > [lindex $y_range 1])} { lappend bad "$name at y [format %.1f $y]" }
  }
  if {$count == 0} { lappend bad "no port matches $patterns" }
  result "pins $label" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$count on the $edge edge"}]
}

check_pins pilot  {pilot_*}  west
check_pins weight {weight_*} east
check_pins config {cfg_*}    south
check_pins beam   {beam_*}   south [list [lindex [span_range $::env(HISTORY_SPAN)] 0] $die_x1]
check_pins clock  {clk rst_n} west {} {0 10}
check_pins scan_en {scan_en} north
set chains $::env(SCAN_CHAINS)
for {set k 0} {$k < $chains} {incr k} {
  set from [expr {$core_x0 + $k * $length / $chains}]
  set to   [expr {$core_x0 + ($k + 1) * $length / $chains}]
  check_pins "scan $k" [list "scan_in\\\[$k\\\]" "scan_out\\\[$k\\\]"] north [list $from $to]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

# The scan input of a flop may sit behind buffers that placement added, so a
# chain is followed through buffers and inverters.
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$depth - 1}]] }
    }
  }
  return $found
}

proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [reaches_port $out $port [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# The first stage of the reset synchronizer takes rst_n on its D input.
proc first_reset_stage {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && [reaches_port_backward $net rst_n 4]} { lappend found $inst }
  }
  return $found
}

# A scan enable must come from scan_en through buffers and an even number of
# inverters, since the placer builds a buffer tree on it.
proc reaches_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return [expr {!$inverted}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Walks from a net back through buffers and inverters to a port.
proc reaches_port_backward {net port depth} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [reaches_port_backward [$input getNet] $port [expr {$depth - 1}]]
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
set enable_bad 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![reaches_scan_enable $net]} { incr enable_bad }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  } elseif {[string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![reaches_scan_enable $net]} { incr enable_bad }
  }
}
result "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops or latches"
result "scan enables" [expr {$enable_bad == 0}] "$enable_bad scan or clock gate enables not driven from scan_en in its polarity"

set first_stage [first_reset_stage]
set lengths {}
set seen {}
set chain_bad {}
for {set k 0} {$k < $chains} {incr k} {
  set net [net_of_port "scan_in\[$k\]"]
  set length 0
  set last ""
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$k\]" 4]} {
    set next [scan_loads $net 4]
    if {[llength $next] != 1} {
      lappend chain_bad "chain $k breaks after $length flops ([llength $next] scan loads)"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $seen $last]} {
      lappend chain_bad "chain $k meets a flop twice"
      break
    }
    dict set seen $last 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$net eq "NULL"} { lappend chain_bad "chain $k ends on an open output" }
  if {$last ne "" && $last in $first_stage} { lappend chain_bad "chain $k ends on the first reset stage" }
  lappend lengths $length
}
if {[llength $first_stage] != 1} { lappend chain_bad "[llength $first_stage] first reset stages found" }
set covered [dict size $seen]
if {$covered != $scan_flops} { lappend chain_bad "$covered of $scan_flops scan flops on chains" }
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} { lappend chain_bad "lengths differ by $spread" }
result "scan chains" [expr {[llength $chain_bad] == 0}] \
  [expr {[llength $chain_bad] ? [join $chain_bad "; "] : "$chains chains of [join $lengths {, }]"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set layer_bad {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { lappend layer_bad "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)" }
foreach bterm [$block getBTerms] {
  set layer [lindex [pin_place [$bterm getName]] 2]
  if {$layer eq ""} continue
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M9"} { lappend layer_bad "supply pin [$bterm getName] on $layer" }
  } elseif {$level > [$top_signal getRoutingLevel]} {
    lappend layer_bad "[$bterm getName] on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      lappend layer_bad "[$net getName] routed on [$layer getName]"
      break
    }
  }
}
set supply_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} { incr supply_pins }
}
if {$supply_pins != 2} { lappend layer_bad "$supply_pins of 2 supply ports" }
result "routing layers" [expr {[llength $layer_bad] == 0}] \
  [expr {[llength $layer_bad] ? [join [lrange $layer_bad 0 4] "; "] : "signals M1 to $::env(MAX_ROUTING_LAYER), supply pins on M9"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lappend results [expr {$failures ? "FAIL $failures targets missed" : "PASS every floorplan and scan target"}]
set report [open $::env(REPORT) w]
puts $report [join $results \n]
close $report
puts [join $results \n]
if {$failures} { exit 1 }
