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

# ----------------------------------------------------------------------------
# Rule check, tie nets routed again where the held layout left no way
# ----------------------------------------------------------------------------

# The scratch session cannot move a held wire, so a tie net that found no
# clean way past one keeps a violation there. Such a net is routed again in
# the whole layout, where the router may move its neighbours, and every
# start net whose wiring then changes is listed for the start-net check.
proc tie_nets_in_violations {report_path} {
  set report [open $report_path]
  set text [read $report]
  close $report
  set names {}
  foreach {match name} [regexp -all -inline {net:(spare_[0-9]+_[a-z]+)} $text] {
    if {$name ni $names} { lappend names $name }
  }
  return $names
}

# Every shape of each start net whose wire comes within 20 um of a tie net
# that is routed again
proc wire_signatures {windows} {
  set signatures [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set near 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set signatures [$net getName] [lsort $shapes]
  }
  return $signatures
}

set route_check_report $stage_dir/tie_check.rpt
catch {source $::env(ROUTE_CHECK_HOOK)}
set again [tie_nets_in_violations $route_check_report]
set rewired {}
puts "spare_wires: [llength $again] tie nets with violations: $again"

if {[llength $again] > 0} {
  set reach [expr {20 * $dbu}]
  set windows {}
  foreach name $again {
    set box [[[$block findNet $name] getWire] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set before [wire_signatures $windows]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach name $again {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/tie_repair_drc.rpt
  set after [wire_signatures $windows]
  dict for {name signature} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} { lappend rewired $name }
  }
  puts "spare_wires: [llength $again] tie nets routed again, [llength $rewired] start nets rewired"
}

set listed [open $stage_dir/changed_nets.tsv w]
puts $listed "# net\tkind, written by flow/spare_wires.tcl"
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { puts $listed "[$net getName]\tnew" }
}
foreach name $rewired { puts $listed "$name\texisting" }
close $listed

set route_check_report $stage_dir/route_check.rpt
source $::env(ROUTE_CHECK_HOOK)

save_stage spares
