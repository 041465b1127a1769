# ============================================================================
# macros.tcl : SRAM and register file rows along the core edges
# ============================================================================

# Every macro has its signal pins on M4 along its west edge. Macros stand in
# a south row and a north row. A column whose pins face east is mirrored
# (MY south, R180 north), one whose pins face west is not (R0 south, MX
# north), so that the two rows are mirror images about the spine.

set core       [$block getCoreArea]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_x1    [expr {double([$core xMax]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]
set core_length [expr {$core_x1 - $core_x0}]

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# The placer snaps a macro to the track grid, which can push it past the core
# edge. Macros against the north and east edges are aimed 50 nm inside.
proc place_in_column {inst x row pins} {
  global core_y0 core_y1 dbu
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {$row eq "south"} {
    set y $core_y0
    set orient [expr {$pins eq "east" ? "MY" : "R0"}]
  } else {
    set y [expr {$core_y1 - $height - 0.05}]
    set orient [expr {$pins eq "east" ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[info exists ::env(PIN_COLUMN_CENTRE)] && $::env(PIN_COLUMN_CENTRE) eq "both"} {
    centre_pin_column $inst $pins
  } elseif {$pins eq "east"} {
    clear_pin_column $inst
  }
  $inst setPlacementStatus FIRM
}

# A mirrored register file whose east pin column held an M5 track left about
# 800 router violations on M4 at its pins, and one whose column fell between
# two tracks routed clean. East-facing macros are moved west until the column
# lies between tracks.
proc clear_pin_column {inst} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set pin_width [expr {round(0.024 * $dbu)}]
  set box [$inst getBBox]
  set below [expr {([$box xMax] - $origin) % $step}]
  set wanted [expr {$pin_width + ($step - $pin_width) / 2}]
  if {$below >= $pin_width + 4} return
  set shift [expr {($below - $wanted + $step) % $step}]
  set x [expr {double([$box xMin] - $shift) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient] -exact
}

# On the compact outline a register-file column facing west held an M5 track
# through the middle of its pins (trials 2 and 4 of release 3.0). The router
# then dropped vias onto the pins from that track, and their enclosures broke
# the end-of-line rules against the macro's own M4 supply stripes, about 700
# violations a column. Release 1.5's west-facing columns lay 6 and 11 nm off
# a track and routed clean. There, every macro is moved west until its pin
# column lies midway between two tracks.
proc centre_pin_column {inst pins} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set pin_width 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_width [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getDX]
    break
  }
  if {$pin_width == 0} { error "macros: no signal pin on [[$inst getMaster] getName]" }
  set box [$inst getBBox]
  set pin_end [expr {$pins eq "east" ? [$box xMax] : [$box xMin] + $pin_width}]
  set below [expr {($pin_end - $origin) % $step}]
  set wanted [expr {$pin_width + ($step - $pin_width) / 2}]
  set shift [expr {($below - $wanted + $step) % $step}]
  if {$shift == 0} return
  set x [expr {double([$box xMin] - $shift) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient] -exact
}

proc span_of {shares} {
  global core_x0 core_length
  lassign $shares from to
  list [expr {$core_x0 + $from * $core_length}] [expr {$core_x0 + $to * $core_length}]
}

# A macro span is given as shares of the core length, or on the compact
# outline in micrometres from the core's west edge (SPAN_UNIT um).
proc macro_span {span} {
  global core_x0
  if {[info exists ::env(SPAN_UNIT)] && $::env(SPAN_UNIT) eq "um"} {
    lassign $span from to
    return [list [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]]
  }
  span_of $span
}

proc expect_count {group macros count} {
  if {[dict size $macros] != $count} {
    error "macros: found [dict size $macros] $group macros, expected $count"
  }
}

# ----------------------------------------------------------------------------
# Capture buffer, C0 to C7
# ----------------------------------------------------------------------------

# Four columns as two facing pairs. Column k holds C(2k) south and C(2k+1)
# north. Columns 0 and 2 face east into a channel, 1 and 3 face west.
set capture [find_macros fakeram7_64x256 {^u_capture_buffer\.g_bank\[(\d+)\]\.u_sram\.u_macro$}]
expect_count capture $capture 8

lassign [macro_span $::env(CAPTURE_SPAN)] start end
set width   [expr {double([[[dict get $capture 0] getMaster] getWidth]) / $dbu}]
set channel $::env(CAPTURE_CHANNEL)
set gap     [expr {($end - $start) - 4 * $width - 2 * $channel}]
if {$gap < 0} { error "macros: capture columns do not fit in [format %.1f [expr {$end - $start}]] um" }

set columns [list $start \
  [expr {$start + $width + $channel}] \
  [expr {$start + 2 * $width + $channel + $gap}] \
  [expr {$start + 3 * $width + 2 * $channel + $gap}]]
foreach k {0 1 2 3 4 5 6 7} {
  set column [expr {$k / 2}]
  place_in_column [dict get $capture $k] [lindex $columns $column] \
    [expr {$k % 2 ? "north" : "south"}] [expr {$column % 2 ? "west" : "east"}]
}

# ----------------------------------------------------------------------------
# Factor store, R0 to R6 and D0 to D1
# ----------------------------------------------------------------------------

# Five columns, each pin edge on a channel that opens into the spine where
# the processing elements sit. North row R0 R1 R2 R3 R6, south row R4 R5 D0 D1.
set rbanks [find_macros fakeregfile_128x64 {^u_factor_store\.g_rbank\[(\d+)\]\.u_regfile\.u_macro$}]
set dbanks [find_macros fakeregfile_128x64 {^u_factor_store\.g_dbank\[(\d+)\]\.u_regfile\.u_macro$}]
expect_count "R bank" $rbanks 7
expect_count "D bank" $dbanks 2

lassign [macro_span $::env(FACTOR_SPAN)] start end
set width   [expr {double([[[dict get $rbanks 0] getMaster] getWidth]) / $dbu}]
set channel $::env(FACTOR_CHANNEL)
set gap     [expr {(($end - $start) - 5 * $width - 3 * $channel) / 2}]
if {$gap < 0} { error "macros: factor columns do not fit in [format %.1f [expr {$end - $start}]] um" }

set columns [list $start \
  [expr {$start + $width + $channel}] \
  [expr {$start + 2 * $width + $channel + $gap}] \
  [expr {$start + 3 * $width + 2 * $channel + $gap}] \
  [expr {$start + 4 * $width + 2 * $channel + 2 * $gap}]]
set factor_layout [list \
  [dict get $rbanks 0] 0 north  [dict get $rbanks 1] 1 north \
  [dict get $rbanks 2] 2 north  [dict get $rbanks 3] 3 north \
  [dict get $rbanks 6] 4 north \
  [dict get $rbanks 4] 0 south  [dict get $rbanks 5] 1 south \
  [dict get $dbanks 0] 2 south  [dict get $dbanks 1] 3 south]
foreach {inst column row} $factor_layout {
  place_in_column $inst [lindex $columns $column] $row [expr {$column % 2 ? "west" : "east"}]
}

# ----------------------------------------------------------------------------
# Weight history, H0 to H3
# ----------------------------------------------------------------------------

# One facing pair of columns, the second flush with the east core edge.
# H0 and H1 face east, H2 and H3 face west.
set history [find_macros fakeram7_64x256 {^u_weight_history\.g_bank\[(\d+)\]\.u_sram\.u_macro$}]
expect_count history $history 4

lassign [macro_span $::env(HISTORY_SPAN)] start end
set width   [expr {double([[[dict get $history 0] getMaster] getWidth]) / $dbu}]
set channel $::env(HISTORY_CHANNEL)
set east    [expr {$end - $width - 0.05}]
set west    [expr {$east - $channel - $width}]
if {$west < $start} { error "macros: history columns do not fit in [format %.1f [expr {$end - $start}]] um" }

place_in_column [dict get $history 0] $west south east
place_in_column [dict get $history 1] $west north east
place_in_column [dict get $history 2] $east south west
place_in_column [dict get $history 3] $east north west
