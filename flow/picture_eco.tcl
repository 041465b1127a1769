# ============================================================================
# picture_eco.tcl : zoomed picture of the ECO cells and their nets
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Marked cells
# ----------------------------------------------------------------------------

# Names are taken as the layout spells them, with escaped brackets, or as
# plain hierarchical names.
set cells_file $::env(ECO_CELLS)
set channel [open $cells_file]
set marked  {}
set missing {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    lappend missing $name
  } else {
    lappend marked $inst
  }
}
close $channel
set marked [lsort -unique $marked]

if {[llength $missing] > 0} {
  error "[llength $missing] cells of $cells_file are not in the layout: [lrange $missing 0 9]"
}
if {[llength $marked] == 0} {
  error "$cells_file names no cell"
}

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# PICTURE_AREA gives the region in um. Without it the region is the bounding
# box of the marked cells with PICTURE_MARGIN around it, cut to the die.
set die [$block getDieArea]
if {[info exists ::env(PICTURE_AREA)] && [string trim $::env(PICTURE_AREA)] ne ""} {
  lassign $::env(PICTURE_AREA) left bottom right top
} else {
  set box [[lindex $marked 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  foreach inst $marked {
    set box [$inst getBBox]
    set left   [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right  [expr {max($right, [$box xMax])}]
    set top    [expr {max($top, [$box yMax])}]
  }
  set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
  set left   [expr {max([$die xMin], $left - $margin) / $dbu}]
  set bottom [expr {max([$die yMin], $bottom - $margin) / $dbu}]
  set right  [expr {min([$die xMax], $right + $margin) / $dbu}]
  set top    [expr {min([$die yMax], $top + $margin) / $dbu}]
}
if {$right <= $left || $top <= $bottom} {
  error "empty region: $left $bottom $right $top"
}

# ----------------------------------------------------------------------------
# Visible objects
# ----------------------------------------------------------------------------

# Every metal, via and implant layer is hidden (M8 and M9 among them), so the
# cells show as outlines and only the nets of the marked cells are drawn.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] visible false
  } elseif {[$layer getType] eq "IMPLANT"} {
    gui::set_display_controls Layers/Implant/[$layer getName] visible false
  }
}
foreach control {{Instances/Physical/Fill cell} Misc/Instances/Names {Misc/Scale bar}} {
  gui::set_display_controls $control visible false
}

# Each marked cell is selected as well, because a selection is drawn opaque
# around the highlight.
set cell_color 1
set net_color  2
set marked_nets {}
foreach inst $marked {
  gui::highlight_inst [$inst getName] $cell_color
  gui::selection_add_inst [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set marked_nets [$net getName] 1
    }
  }
}
foreach net [dict keys $marked_nets] {
  gui::highlight_net $net $net_color
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

# The region lies inside the die, where a caption would cover cells, so the
# figures for the caption go to the log.
puts [format "picture: %d marked cells (yellow), %d of their nets (cyan), x %.2f to %.2f um, y %.2f to %.2f um" \
             [llength $marked] [dict size $marked_nets] $left $right $bottom $top]
save_image -area [list $left $bottom $right $top] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
