# ============================================================================
# spare_routes.tcl : tie wires routed against a held layout
# ============================================================================

# A scratch session. The router rips up neighbours to clear its own
# violations, so every start net near a cluster is turned into blockages of
# its shapes and every start net is made special. Only the tie nets are then
# routed, and their wires are written out as encoder steps for the stage.

source flow/common.tcl
load_design

set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Windows around the clusters
# ----------------------------------------------------------------------------

set margin [expr {int($::env(SPARE_HOLD_MARGIN) * $dbu)}]
set windows [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $windows $cluster]} {
    lassign [dict get $windows $cluster] x0 y0 x1 y1
    dict set windows $cluster [list [expr {min($x0, [$box xMin] - $margin)}] [expr {min($y0, [$box yMin] - $margin)}] \
      [expr {max($x1, [$box xMax] + $margin)}] [expr {max($y1, [$box yMax] + $margin)}]]
  } else {
    dict set windows $cluster [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set windows [dict values $windows]
puts "spare_routes: [llength $windows] cluster windows"

proc in_window {box} {
  foreach window $::windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Start nets held as blockages
# ----------------------------------------------------------------------------

set tie_nets {}
set held 0
set blockages 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_window [$wire getBBox]]} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach box [$via getBoxes] {
          odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          incr blockages
        }
      } else {
        odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr blockages
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
puts "spare_routes: [llength $tie_nets] tie nets, $held start nets held as $blockages blockages"

# ----------------------------------------------------------------------------
# Tie nets alone
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(SPARE_ROUTING_LAYERS)
global_route
detailed_route \
  -bottom_routing_layer [lindex [split $::env(SPARE_ROUTING_LAYERS) -] 0] \
  -top_routing_layer    [lindex [split $::env(SPARE_ROUTING_LAYERS) -] 1] \
  -output_drc           $stage_dir/spare_routes_drc.rpt

# ----------------------------------------------------------------------------
# Wires as encoder steps
# ----------------------------------------------------------------------------

set out [open $::env(SPARE_WIRES) w]
set decoder [odb::dbWireDecoder]
foreach net $tie_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "spare_routes: [$net getName] was not routed" }
  puts $out "net [$net getName]"
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]" }
      1 { puts $out "junction [$decoder getJunctionValue] [$decoder getWireType]" }
      4 { puts $out "point [$decoder getPoint]" }
      5 { puts $out "point [$decoder getPoint_ext]" }
      7 { puts $out "techvia [[$decoder getTechVia] getName]" }
      8 { puts $out "rect [$decoder getRect]" }
      12 break
      default { error "spare_routes: [$net getName] holds wire step $op, which the stage does not copy" }
    }
  }
  puts $out "end"
}
close $out
