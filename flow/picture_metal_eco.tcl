# ============================================================================
# picture_metal_eco.tcl : used spares and rewired nets of a metal-only fix
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Listed cells and nets
# ----------------------------------------------------------------------------

# Names are taken as the layout spells them, with escaped brackets, or as
# plain hierarchical names.
proc read_names {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend names $name
    }
  }
  close $channel
  return [lsort -unique $names]
}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $object
}

set cells {}
set nets  {}
set missing {}
foreach name [read_names $::env(ECO_CELLS)] {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    lappend missing "cell $name"
  } else {
    lappend cells $inst
  }
}
foreach name [read_names $::env(ECO_NETS)] {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    lappend missing "net $name"
  } else {
    lappend nets $net
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] names of $::env(ECO_CELLS) and $::env(ECO_NETS) are not in\
         $::env(PICTURE_DEF): [join [lrange $missing 0 9] {, }]"
}
if {[llength $cells] + [llength $nets] == 0} {
  error "$::env(ECO_CELLS) and $::env(ECO_NETS) name nothing"
}

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# The region holds every placed cell of PICTURE_UNIT, the listed cells and
# the cells on the listed nets, with PICTURE_MARGIN um around them.
set unit_prefix "$::env(PICTURE_UNIT)."
set boxes {}
set unit_count 0
foreach inst [$block getInsts] {
  if {[string first $unit_prefix [$inst getName]] == 0 && [$inst isPlaced]} {
    lappend boxes [$inst getBBox]
    incr unit_count
  }
}
if {$unit_count == 0} {
  error "no placed cell of $::env(PICTURE_UNIT) in $::env(PICTURE_DEF)"
}
foreach inst $cells {
  lappend boxes [$inst getBBox]
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}

set left   [[lindex $boxes 0] xMin]
set bottom [[lindex $boxes 0] yMin]
set right  [[lindex $boxes 0] xMax]
set top    [[lindex $boxes 0] yMax]
foreach box $boxes {
  set left   [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right  [expr {max($right, [$box xMax])}]
  set top    [expr {max($top, [$box yMax])}]
}
set die    [$block getDieArea]
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
set left   [expr {max([$die xMin], $left - $margin) / $dbu}]
set bottom [expr {max([$die yMin], $bottom - $margin) / $dbu}]
set right  [expr {min([$die xMax], $right + $margin) / $dbu}]
set top    [expr {min([$die yMax], $top + $margin) / $dbu}]

# ----------------------------------------------------------------------------
# Visible objects
# ----------------------------------------------------------------------------

# Wires, vias and implants are hidden, so the cells show as outlines and
# only the highlighted nets are drawn.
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

# A spare is under a um wide, so it is selected as well as highlighted: the
# selection is drawn opaque and outlined.
set cell_color 1
set net_color  2
foreach net $nets {
  gui::highlight_net [$net getName] $net_color
}
foreach inst $cells {
  gui::highlight_inst [$inst getName] $cell_color
  gui::selection_add_inst [$inst getName]
}

# ----------------------------------------------------------------------------
# Labels and image
# ----------------------------------------------------------------------------

set width        $::env(PICTURE_WIDTH)
set label_px     14
set um_per_px    [expr {($right - $left) / double($width)}]
set label_height [expr {1.3 * $label_px * $um_per_px}]
set char_width   [expr {0.72 * $label_px * $um_per_px}]

# A spare is a pixel or two wide at this scale, so its label carries an
# arrow that points at it from the east. A label that would cover one drawn
# before goes to the west side, and failing that one line up, where its
# arrow no longer points exactly at the cell.
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

set taken {}
foreach inst [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $cells] {
  set box    [$inst getBBox]
  set name   [regsub {^spare_} [$inst getName] {}]
  set length [expr {([string length $name] + 2) * $char_width}]
  set east   [expr {[$box xMax] / $dbu}]
  set west   [expr {[$box xMin] / $dbu}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  while 1 {
    set half [expr {$label_height / 2.0}]
    set east_box [list $east [expr {$y - $half}] [expr {$east + $length}] [expr {$y + $half}]]
    set west_box [list [expr {$west - $length}] [expr {$y - $half}] $west [expr {$y + $half}]]
    if {![overlaps $east_box $taken]} {
      lappend taken $east_box
      gui::add_label $east $y "◀ $name" {left center} yellow $label_px
      break
    }
    if {![overlaps $west_box $taken]} {
      lappend taken $west_box
      gui::add_label $west $y "$name ▶" {right center} yellow $label_px
      break
    }
    set y [expr {$y + $label_height}]
  }
}

# ----------------------------------------------------------------------------
# Legend and image
# ----------------------------------------------------------------------------

# The legend goes under the region, below the die edge where it lies there.
set legend_y [expr {$bottom - 0.5}]
gui::add_label $left $legend_y "Used spare cells ([llength $cells])" {top left} yellow $label_px
gui::add_label [expr {$left + 28 * $char_width}] $legend_y "Rewired nets ([llength $nets])" {top left} cyan \
               $label_px

puts [format "picture: %d cells of %s, %d listed cells (yellow), %d listed nets (cyan),\
              x %.2f to %.2f um, y %.2f to %.2f um" \
             $unit_count $::env(PICTURE_UNIT) [llength $cells] [llength $nets] $left $right $bottom $top]
foreach inst $cells {
  set box [$inst getBBox]
  puts [format "picture: cell %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
               [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
foreach net $nets {
  puts [format "picture: net %s, %d pins" [$net getName] [llength [$net getITerms]]]
}
save_image -area [list $left [expr {$legend_y - 2.0 * $label_height}] $right $top] -width $width $::env(PICTURE)
