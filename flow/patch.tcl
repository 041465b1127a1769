# ============================================================================
# patch.tcl : functional ECO on a signed-off final layout
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set eco_registers {}
source $::env(PATCH_EDITS)
set db [ord::get_db]
set fill_prefix $::env(PATCH_FILL_PREFIX)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "patch: instance $name is not in the layout" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  return $iterm
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { incr count }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Target: the middle of the changed registers
# ----------------------------------------------------------------------------

set sum_x 0
set sum_y 0
foreach endpoint $eco_endpoints {
  lassign [center [find_inst [lindex $endpoint 0]]] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / [llength $eco_endpoints]}]
set target_y [expr {$sum_y / [llength $eco_endpoints]}]
puts "patch: target [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] um"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Leaves: the register output, or the copy of it behind buffers nearest to
# the target, so that no new load hangs on the root of a buffer tree
# ----------------------------------------------------------------------------

set leaf_net [dict create]
foreach leaf $eco_leaves {
  lassign $leaf symbol kind name pin
  if {$kind eq "data"} {
    dict set leaf_net $symbol [[find_iterm [find_inst $name] $pin] getNet]
    puts "patch: leaf $name/$pin reused as net [[dict get $leaf_net $symbol] getName]"
    continue
  }
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "patch: port $name is not in the layout" }
    dict set leaf_net $symbol [$bterm getNet]
    continue
  }
  set root [[find_iterm [find_inst $name] $pin] getNet]
  set best $root
  lassign [center [find_inst $name]] x y
  set best_distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" || ![is_buffer $inst]} { continue }
      set output [[find_iterm $inst Y] getNet]
      if {$output eq "NULL"} { continue }
      lassign [center $inst] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
      lappend queue $output
    }
  }
  dict set leaf_net $symbol $best
  puts "patch: leaf $name/$pin from net [$best getName]"
}

# ----------------------------------------------------------------------------
# New cells and nets of the changed cones
# ----------------------------------------------------------------------------

set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

set added {}
foreach entry $eco_instances {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "patch: master $master_name is not in the libraries" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
  lappend added $inst
}

proc patch_net {symbol} {
  if {[dict exists $::leaf_net $symbol]} { return [dict get $::leaf_net $symbol] }
  if {[dict exists $::new_nets $symbol]} { return [dict get $::new_nets $symbol] }
  error "patch: net $symbol is neither a leaf nor a new net"
}

foreach connection $eco_connections {
  lassign $connection name pin symbol
  [find_iterm [find_inst $name] $pin] connect [patch_net $symbol]
}

# ----------------------------------------------------------------------------
# New registers: clock from the nearest leaf of the tree, scan enable and
# scan link from the nearest flop
# ----------------------------------------------------------------------------

# A leaf is ungated when its driver chain reaches the clock port through
# buffers and inverters alone.
proc ungated_clock {net} {
  set seen {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [lsearch -exact $seen $driver] >= 0} { return 0 }
    lappend seen $driver
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[find_iterm $driver A] getNet]
  }
  return 0
}

proc scan_link_target {flop} {
  set output [[find_iterm $flop QN] getNet]
  if {$output eq "NULL"} { return "NULL" }
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  return "NULL"
}

foreach name $eco_registers {
  set register [find_inst $name]
  set flops {}
  foreach inst [$block getInsts] {
    if {$inst eq $register || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [center $inst] x y
    lappend flops [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
  }
  set clock_net "NULL"
  set link "NULL"
  foreach entry [lsort -integer -index 0 $flops] {
    set inst [lindex $entry 1]
    set net [[find_iterm $inst CLK] getNet]
    if {$clock_net eq "NULL" && $net ne "NULL" && [ungated_clock $net]} {
      set clock_net $net
      set scan_enable [[find_iterm $inst SE] getNet]
      puts "patch: $name clocked from [$net getName] beside [$inst getName]"
    }
    if {$link eq "NULL" && [scan_link_target $inst] ne "NULL"} {
      set link $inst
    }
    if {$clock_net ne "NULL" && $link ne "NULL"} { break }
  }
  if {$clock_net eq "NULL" || $link eq "NULL"} { error "patch: no clock leaf or scan link for $name" }
  [find_iterm $register CLK] connect $clock_net
  [find_iterm $register SE] connect $scan_enable

  # The register joins the chain behind the nearest flop that feeds another
  # flop's scan input. The chains invert at every flop, and the scan shift
  # simulation traces them, so the order is free.
  set next_input [scan_link_target $link]
  set link_net [[find_iterm $link QN] getNet]
  set output [[find_iterm $register QN] getNet]
  $next_input disconnect
  $next_input connect $output
  [find_iterm $register SI] connect $link_net
  puts "patch: $name linked behind [$link getName] ahead of [[$next_input getInst] getName]"
}

# ----------------------------------------------------------------------------
# Changed registers take the new cones; the old cones are swept
# ----------------------------------------------------------------------------

set touched [dict create]
set queue {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin symbol
  set iterm [find_iterm [find_inst $name] $pin]
  lappend queue [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $symbol]
}

# A gate is swept when nothing reads its output any more. Registers, clock
# gates, macros and physical cells are never swept.
set removed {}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} { continue }
  if {[input_loads $net] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] \
        || [[$driver getMaster] getType] ne "CORE" \
        || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|DECAP|FILL)} [[$driver getMaster] getName]]} {
    dict set touched [$net getName] 1
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" && $input ne "NULL" && ![$input isSpecial]} {
      lappend queue [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# Nets that lost every pin go, the others are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
puts "patch: [llength $added] cells added, [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Placement: fill beside the registers gives way to the new cells
# ----------------------------------------------------------------------------

set needed 0
foreach inst $added {
  set needed [expr {$needed + [[$inst getMaster] getWidth]}]
}

# The window grows until its fill is three times the width of the new cells.
set half [expr {3 * $dbu}]
while {1} {
  set fillers {}
  set width 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
    set box [$inst getBBox]
    if {[$box xMin] >= $target_x - $half && [$box xMax] <= $target_x + $half \
          && [$box yMin] >= $target_y - $half && [$box yMax] <= $target_y + $half} {
      lappend fillers $inst
      set width [expr {$width + [[$inst getMaster] getWidth]}]
    }
  }
  if {$width >= 3 * $needed} { break }
  set half [expr {$half + $dbu}]
}
set removed_fill {}
foreach inst $fillers {
  lappend removed_fill [$inst getName]
  odb::dbInst_destroy $inst
}
puts "patch: [llength $removed_fill] fill cells removed in a window of\
  [expr {2 * $half / double($dbu)}] um square"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $stage_dir/patch_drc.rpt

filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results and lists of the change
# ----------------------------------------------------------------------------

set out [open $stage_dir/patch_cells.txt w]
foreach inst $added {
  lassign [center $inst] x y
  puts $out "added   [$inst getName] [[$inst getMaster] getName]\
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
}
foreach entry $removed {
  puts $out "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name $removed_fill {
  puts $out "fill    $name"
}
foreach inst [$block getInsts] {
  if {[string match ${fill_prefix}* [$inst getName]]} {
    puts $out "newfill [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name [dict keys $touched] {
  puts $out "net     $name"
}
close $out

set out [open $stage_dir/eco_cells.txt w]
foreach inst $added { puts $out [$inst getName] }
close $out

save_stage patch
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/patch.spef
read_spef $stage_dir/patch.spef
report_stage patch
