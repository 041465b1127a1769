# ============================================================================
# picture_spares.tcl : block picture with spare cells by kind
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block      [ord::get_db_block]
set dbu        [expr {double([$block getDbUnitsPerMicron])}]
set resolution $::env(PICTURE_RESOLUTION)
set legend_text_um 5.0

# ----------------------------------------------------------------------------
# Visible objects
# ----------------------------------------------------------------------------

# Wires and straps are hidden, so that the cells show.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] visible false
  }
}
foreach control {
  Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Nets/Scan {Nets/Tie off} Nets/Analog
  {Instances/Physical/Fill cell} Instances/Physical/Welltap
  Misc/Instances/Names {Misc/Scale bar}
} {
  gui::set_display_controls $control visible false
}

# ----------------------------------------------------------------------------
# Spare cells by kind group
# ----------------------------------------------------------------------------

set groups {
  registers {pattern {^(SDF|DFF)} color 3 name magenta title "Spare registers"}
  buffers   {pattern {^(INV|BUF)} color 2 name cyan    title "Spare inverters and buffers"}
  ties      {pattern {^TIE}       color 4 name red     title "Tie cells"}
  gates     {pattern {}           color 1 name yellow  title "Spare gates"}
}
set counts {registers 0 buffers 0 ties 0 gates 0}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d{3})_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  dict for {group entry} $groups {
    if {[regexp [dict get $entry pattern] $master]} break
  }
  gui::highlight_inst [$inst getName] [dict get $entry color]
  dict incr counts $group

  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_count [tcl::mathop::+ {*}[dict values $counts]]
if {$spare_count == 0} {
  error "no spare cell in $::env(PICTURE_DEF)"
}

# ----------------------------------------------------------------------------
# Cluster numbers, legend and image
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_left   [expr {[$die xMin] / $dbu}]
set die_right  [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top    [expr {[$die yMax] / $dbu}]

# A cluster is only a few um wide, so its number is written beside it, on
# its west side near the east edge of the die.
set number_text_um 2.5
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {$x1 / $dbu + 0.5 + 0.72 * $number_text_um * [string length $cluster] < $die_right} {
    gui::add_label [expr {$x1 / $dbu + 0.5}] $y $cluster {left center} white \
                   [expr {round($number_text_um / $resolution)}]
  } else {
    gui::add_label [expr {$x0 / $dbu - 0.5}] $y $cluster {right center} white \
                   [expr {round($number_text_um / $resolution)}]
  }
}

set legend_y [expr {$die_bottom - 1.5}]
set pixels   [expr {round($legend_text_um / $resolution)}]

# Each entry takes 0.72 of the text height per character and a gap of four.
set legend_x $die_left
dict for {group entry} $groups {
  set text "[dict get $entry title] ([dict get $counts $group])"
  gui::add_label $legend_x $legend_y $text {top left} [dict get $entry name] $pixels
  set legend_x [expr {$legend_x + 0.72 * $legend_text_um * ([string length $text] + 4)}]
}

puts [format "picture: %d spare cells in %d clusters" $spare_count [dict size $clusters]]
save_image -area [list [expr {$die_left - 1.0}] [expr {$die_bottom - 1.5 - 1.4 * $legend_text_um}] \
                       [expr {$die_right + 1.0}] [expr {$die_top + 1.0}]] \
           -resolution $resolution $::env(PICTURE)
