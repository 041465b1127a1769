# ============================================================================
# metal_eco_wires.tcl : changed nets' wires copied in
# ============================================================================

source flow/common.tcl
load_design

set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Wires from the scratch session
# ----------------------------------------------------------------------------

proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "metal_eco_wires: no layer $name" }
  return $layer
}

set encoder [odb::dbWireEncoder]
set count 0
set table [open $::env(METAL_ECO_WIRES)]
while {[gets $table line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "metal_eco_wires: [lindex $fields 1] is not an unrouted net" }
      $encoder begin [odb::dbWire_create $net]
      incr count
    }
    path     { $encoder newPath [layer [lindex $fields 1]] [lindex $fields 2] }
    junction { $encoder newPath [lindex $fields 1] [lindex $fields 2] }
    point    { $encoder addPoint {*}[lrange $fields 1 end] }
    techvia  {
      set via [$tech findVia [lindex $fields 1]]
      if {$via eq "NULL"} { error "metal_eco_wires: no via [lindex $fields 1]" }
      $encoder addTechVia $via
    }
    rect     { $encoder addRect {*}[lrange $fields 1 end] }
    end      { $encoder end }
    default  { error "metal_eco_wires: unparsed line $line" }
  }
}
close $table
puts "metal_eco_wires: $count nets copied"

set listing [open $::env(METAL_ECO_NETS)]
while {[gets $listing line] >= 0} {
  set net [$block findNet [lindex [split $line \t] 0]]
  if {[$net getWire] eq "NULL"} { error "metal_eco_wires: [$net getName] has no wire" }
}
close $listing

global_connect
check_placement -verbose

save_stage metal_eco

# Rule check of the routed result
set route_check_report $stage_dir/route_check.rpt
source $::env(ROUTE_CHECK_HOOK)
