# ============================================================================
# picture_swap.tcl : block picture with swapped cells by new flavour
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
# Swapped cells by new flavour, and the SLVT cells left outside the tree
# ----------------------------------------------------------------------------

set colors {R 2 L 1 SL 3}
set counts {R 0 L 0 SL 0}
set swapped {}
set table [open $::env(SWAPPED_CELLS)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "swapped cell $name is not in the layout"
  }
  if {![string match *_ASAP7_75t_$to [[$inst getMaster] getName]]} {
    error "swapped cell $name is [[$inst getMaster] getName], not flavour $to"
  }
  gui::highlight_inst [$inst getName] [dict get $colors $to]
  dict incr counts $to
  dict set swapped [$inst getName] 1
}
close $table

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [dict exists $swapped [$inst getName]]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock || [string match ICG* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  gui::highlight_inst [$inst getName] [dict get $colors SL]
  dict incr counts SL
}

# ----------------------------------------------------------------------------
# Legend and image
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_left   [expr {[$die xMin] / $dbu}]
set die_right  [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top    [expr {[$die yMax] / $dbu}]
set legend_y   [expr {$die_bottom - 1.5}]
set pixels     [expr {round($legend_text_um / $resolution)}]

gui::add_label $die_left $legend_y "Swapped to RVT ([dict get $counts R])" {top left} cyan $pixels
gui::add_label [expr {$die_left + 22.0 * $legend_text_um}] $legend_y \
               "Swapped to LVT ([dict get $counts L])" {top left} yellow $pixels
gui::add_label [expr {$die_left + 44.0 * $legend_text_um}] $legend_y \
               "SLVT left outside the clock tree ([dict get $counts SL])" {top left} magenta $pixels

puts [format "picture: %d cells to RVT, %d to LVT, %d SLVT left" \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
save_image -area [list [expr {$die_left - 1.0}] [expr {$die_bottom - 1.5 - 1.4 * $legend_text_um}] \
                       [expr {$die_right + 1.0}] [expr {$die_top + 1.0}]] \
           -resolution $resolution $::env(PICTURE)
