# ============================================================================
# metal_eco_routes.tcl : changed nets routed against a held layout
# ============================================================================

# A scratch session. The router rips up neighbours to clear its own
# violations, so every other net is made special. Only the changed nets are
# then routed, and their wires are written out as encoder steps.

source flow/common.tcl
load_design

set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Changed nets, every other net held
# ----------------------------------------------------------------------------

# A special net keeps its wires, and the router routes around them as around
# any other net's. Turning the wires near a changed net into blockages
# instead, as the spare stage does, left two end-of-line keep-out violations
# against them that the router could not clear.
set eco_nets {}
set listing [open $::env(METAL_ECO_NETS)]
while {[gets $listing line] >= 0} {
  if {[lindex [split $line \t] 1] eq "trimmed"} continue
  set net [$block findNet [lindex [split $line \t] 0]]
  if {$net eq "NULL"} { error "metal_eco_routes: no net [lindex [split $line \t] 0]" }
  if {[$net getWire] ne "NULL"} { error "metal_eco_routes: [$net getName] still has a wire" }
  lappend eco_nets $net
}
close $listing

set held 0
foreach net [$block getNets] {
  if {$net in $eco_nets || [$net isSpecial]} continue
  $net setSpecial
  incr held
}
puts "metal_eco_routes: [llength $eco_nets] changed nets, $held nets held"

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
