# ============================================================================
# spare_wires.tcl : tie wires copied in, fill put back around spares
# ============================================================================

source flow/common.tcl
load_design

set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Tie wires from the scratch session
# ----------------------------------------------------------------------------

proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "spare_wires: no layer $name" }
  return $layer
}

set encoder [odb::dbWireEncoder]
set count 0
set table [open $::env(SPARE_WIRES)]
while {[gets $table line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "spare_wires: [lindex $fields 1] is not an unrouted net" }
      $encoder begin [odb::dbWire_create $net]
      incr count
    }
    path     { $encoder newPath [layer [lindex $fields 1]] [lindex $fields 2] }
    junction { $encoder newPath [lindex $fields 1] [lindex $fields 2] }
    point    { $encoder addPoint {*}[lrange $fields 1 end] }
    techvia  {
      set via [$tech findVia [lindex $fields 1]]
      if {$via eq "NULL"} { error "spare_wires: no via [lindex $fields 1]" }
      $encoder addTechVia $via
    }
    rect     { $encoder addRect {*}[lrange $fields 1 end] }
    end      { $encoder end }
    default  { error "spare_wires: unparsed line $line" }
  }
}
close $table
puts "spare_wires: $count tie nets copied"

foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net getWire] eq "NULL"} {
    error "spare_wires: [$net getName] has no wire"
  }
}

filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage spares
