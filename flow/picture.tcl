# ============================================================================
# picture.tcl : block picture with macro groups and clock tree
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block      [ord::get_db_block]
set dbu        [expr {double([$block getDbUnitsPerMicron])}]
set resolution $::env(PICTURE_RESOLUTION)

# Text heights in um, so that labels keep their size against the layout
set group_text_um  8.0
set bank_text_um   5.0
set legend_text_um 5.0

proc text_pixels {height_um} {
  return [expr {round($height_um / $::resolution)}]
}

# ----------------------------------------------------------------------------
# Visible objects
# ----------------------------------------------------------------------------

# The M5 to M7 straps and the signal wires cover the cells as fully as the M8
# and M9 mesh does, so only the upper clock nets are drawn. At more than about
# 0.25 um per pixel a cell row is under one pixel and no cell is drawn.
foreach control {
  Layers/M8 Layers/M9
  Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Nets/Scan {Nets/Tie off} Nets/Analog
  {Instances/Physical/Fill cell} Instances/Physical/Welltap
  Misc/Instances/Names {Misc/Scale bar}
} {
  gui::set_display_controls $control visible false
}

# ----------------------------------------------------------------------------
# Clock trunk and upper tree levels
# ----------------------------------------------------------------------------

# The trunk nets carry the clock_trunk rule of the clock tree stage, and the
# upper levels of the tree the builder's own rule. The wires are thinner than
# a pixel, so their drivers are marked too, and the trunk is also selected
# because a selection is drawn opaque and wider than a highlight.
set trunk_color 1
set upper_color 3
set trunk_count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] ne "CLOCK" || $rule eq "NULL"} {
    continue
  }
  if {[$rule getName] eq "clock_trunk"} {
    set color $trunk_color
    incr trunk_count
  } else {
    set color $upper_color
  }
  gui::highlight_net [$net getName] $color
  if {$color == $trunk_color} {
    gui::selection_add_net [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      gui::highlight_inst [[$iterm getInst] getName] $color
    }
  }
}
if {$trunk_count == 0} {
  error "no clock net carries the clock_trunk rule"
}

# ----------------------------------------------------------------------------
# Bank names
# ----------------------------------------------------------------------------

set bank_letters {
  u_capture_buffer.g_bank C
  u_factor_store.g_rbank  R
  u_factor_store.g_dbank  D
  u_weight_history.g_bank H
}

# A name narrower than its macro gets a smaller text: 0.8 of the text height
# per character, within 0.85 of the macro width.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(u_\w+)\.(g_\w+)\\?\[(\d+)\\?\]} $name -> unit generate index]
      || ![dict exists $bank_letters $unit.$generate]} {
    error "macro $name belongs to no named group"
  }
  set bank [dict get $bank_letters $unit.$generate]$index
  set box  [$inst getBBox]
  set width_um [expr {[$box getDX] / $dbu}]
  set height_um [expr {min($bank_text_um, 0.85 * $width_um / (0.8 * [string length $bank]))}]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                 $bank center black [text_pixels $height_um]
  dict lappend group_x $unit [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
}

# ----------------------------------------------------------------------------
# Group names above the north row, legend below the south row
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_left   [expr {[$die xMin] / $dbu}]
set die_right  [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top    [expr {[$die yMax] / $dbu}]

set area_left   [expr {$die_left - 1.0}]
set area_right  [expr {$die_right + 1.0}]
set area_bottom [expr {$die_bottom - 1.5 - 1.4 * $legend_text_um}]
set area_top    [expr {$die_top + 1.5 + 1.4 * $group_text_um}]

# A name is centred on its group but kept inside the picture, taking 0.72 of
# the text height as the width of one character.
set group_names {
  u_capture_buffer "Capture buffer"
  u_factor_store   "Factor store"
  u_weight_history "Weight history"
}
dict for {unit text} $group_names {
  if {![dict exists $group_x $unit]} {
    error "no macro found for group $unit"
  }
  set x_values [dict get $group_x $unit]
  set half_width [expr {0.36 * $group_text_um * [string length $text]}]
  set x_center [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2.0}]
  set x_center [expr {max($area_left + $half_width, min($area_right - $half_width, $x_center))}]
  gui::add_label $x_center [expr {$die_top + 1.5}] $text {bottom center} white \
                 [text_pixels $group_text_um]
}

set legend_y [expr {$die_bottom - 1.5}]
gui::add_label $die_left $legend_y "Clock trunk" {top left} yellow [text_pixels $legend_text_um]
gui::add_label [expr {$die_left + 12.0 * $legend_text_um}] $legend_y "Upper clock tree" {top left} magenta \
               [text_pixels $legend_text_um]

save_image -area [list $area_left $area_bottom $area_right $area_top] \
           -resolution $resolution $::env(PICTURE)
