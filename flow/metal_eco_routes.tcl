# ============================================================================
# metal_eco_routes.tcl : changed nets routed against a held layout
# ============================================================================

# A scratch session. The router rips up neighbours to clear its own
# violations, so every other net near a changed one is turned into blockages
# of its shapes and every other net is made special. Only the changed nets
# are then routed, and their wires are written out as encoder steps.

source flow/common.tcl
load_design

set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Windows around the changed nets
# ----------------------------------------------------------------------------

set margin [expr {int($::env(METAL_ECO_HOLD_MARGIN) * $dbu)}]
set eco_nets {}
set windows {}
set listing [open $::env(METAL_ECO_NETS)]
while {[gets $listing line] >= 0} {
  set net [$block findNet [lindex [split $line \t] 0]]
  if {$net eq "NULL"} { error "metal_eco_routes: no net [lindex [split $line \t] 0]" }
  if {[$net getWire] ne "NULL"} { error "metal_eco_routes: [$net getName] still has a wire" }
  lappend eco_nets $net
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
close $listing
puts "metal_eco_routes: [llength $eco_nets] changed nets"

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

set held 0
set blockages 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {$net in $eco_nets} continue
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
puts "metal_eco_routes: $held nets held as $blockages blockages"

# ----------------------------------------------------------------------------
# Changed nets alone
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(METAL_ECO_LAYERS)
global_route
detailed_route \
  -bottom_routing_layer [lindex [split $::env(METAL_ECO_LAYERS) -] 0] \
  -top_routing_layer    [lindex [split $::env(METAL_ECO_LAYERS) -] 1] \
  -output_drc           $stage_dir/metal_eco_routes_drc.rpt

# ----------------------------------------------------------------------------
# Wires as encoder steps
# ----------------------------------------------------------------------------

set out [open $::env(METAL_ECO_WIRES) w]
set decoder [odb::dbWireDecoder]
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "metal_eco_routes: [$net getName] was not routed" }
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
      default { error "metal_eco_routes: [$net getName] holds wire step $op, which the stage does not copy" }
    }
  }
  puts $out "end"
}
close $out
