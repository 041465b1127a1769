# ============================================================================
# spares.tcl : spare-cell clusters in a routed layout's fill
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Rows, fill, registers and spare masters
# ----------------------------------------------------------------------------

set mix {}
set table [open $::env(SPARE_MIX)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] kind master_name count tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: master $master_name is not in the libraries" }
  lappend mix [list $kind $master $count $tie]
}
close $table

set sites [open $stage_dir/sites.tsv w]
puts $sites "dbu $dbu"
foreach row [$block getRows] {
  set origin [$row getOrigin]
  puts $sites "row [$row getName] [lindex $origin 0] [lindex $origin 1] [$row getOrient]\
    [$row getSpacing] [$row getSiteCount]"
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    puts $sites "fill [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {![$master isBlock] && ![regexp {^(TAPCELL|DECAP)} [$master getName]]} { incr placed }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    lassign [$inst getLocation] x y
    puts $sites "register [$inst getName] [$master getName] $x $y"
  }
}
puts $sites "placed $placed"
# The spare masters' shapes on the routing layers that start wires use, and
# those wires' own shapes there
set held_layers [split $::env(SPARE_CHECKED_LAYERS)]
foreach entry $mix {
  set master [lindex $entry 1]
  puts $sites "master [$master getName] [$master getWidth] [$master getHeight]"
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  lappend boxes {*}[$master getObstructions]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $held_layers} continue
    puts $sites "shape [$master getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  # Pins that a tie wire must reach: every input, and a tie cell's output
  set tie_cell [expr {[lindex $entry 3] eq "-"}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] ne "INPUT" && !$tie_cell} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} continue
        puts $sites "pin [$master getName] [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $held_layers} continue
        puts $sites "wire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
      }
    } elseif {[[$shape getTechLayer] getName] in $held_layers} {
      puts $sites "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $sites

# ----------------------------------------------------------------------------
# Cluster centres and sites
# ----------------------------------------------------------------------------

exec python3 scripts/spare_sites.py --sites $stage_dir/sites.tsv --mix $::env(SPARE_MIX) \
  --reach-um $::env(SPARE_REACH) --margin-um $::env(SPARE_MARGIN) --step-um $::env(SPARE_STEP) \
  --max-share $::env(SPARE_MAX_SHARE) --clearance-um $::env(SPARE_CLEARANCE) --regions $::env(SPARE_REGIONS) --out $stage_dir/spare_sites.tsv >@ stdout

# ----------------------------------------------------------------------------
# Fill gives way, spares and tie nets
# ----------------------------------------------------------------------------

set row_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  dict lappend row_fill [[$inst getBBox] yMin] $inst
}

set ties [dict create]
foreach entry $mix {
  lassign $entry kind master count tie
  dict set ties $kind $tie
}

set added {}
set removed_fill 0
set table [open $stage_dir/spare_sites.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cluster kind master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set kept {}
  foreach fill [dict get $row_fill $y] {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x1} {
      odb::dbInst_destroy $fill
      incr removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set row_fill $y $kept

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added [list $inst $cluster $kind]
}
close $table
puts "spares: [llength $added] cells added, $removed_fill fill cells removed"

# Each input goes to its cluster's low or high tie net. The registers' clock,
# scan enable and scan input are held low, off the clock tree and the chains.
set tie_nets {}
foreach entry $added {
  lassign $entry inst cluster kind
  set prefix [format spare_%03d $cluster]
  if {$kind in {tielo tiehi}} {
    set level [expr {$kind eq "tielo" ? "lo" : "hi"}]
    set net [$block findNet ${prefix}_$level]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_$level]
      lappend tie_nets $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    continue
  }
  set level [dict get $ties $kind]
  set net [$block findNet ${prefix}_$level]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${prefix}_$level]
    lappend tie_nets $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { $iterm connect $net }
  }
}
puts "spares: [llength $tie_nets] tie nets"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set out [open $stage_dir/spare_cells.txt w]
foreach entry $added {
  lassign $entry inst cluster kind
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName]\
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
}
close $out

write_db $stage_dir/placed.odb
