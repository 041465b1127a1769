# ============================================================================
# cts.tcl : clock tree with its trunk, timing repair
# ============================================================================

source flow/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire value is that of thin low metal. The tree is
# routed mostly on M5 and above, which has well under half the resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set clock_net [$block findNet clk]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Macro clock pins leave the clock net now and join the register tree after
# it is built, so that the tree builder does not balance them on a macro tree
# of their own.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# An ICGx1 drove its subtree with a 254 ps slew and took 139 ps on the
# latest clock path of the block's first tree, and every gated branch sits a
# full tree deep. The gates are upsized before the tree is built. That cut
# the builder's latest latency from 328 ps to 300 ps, and with SLVT tree
# buffers the slow-corner insertion fell from 354 ps to 325 ps.
set gate_cell [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    if {![$inst swapMaster $gate_cell]} { error "cts: cannot upsize [$inst getName]" }
    incr upsized
  }
}
puts "cts: $upsized clock gates upsized to $::env(CTS_GATE_CELL)"

# ----------------------------------------------------------------------------
# Tree and trunk
# ----------------------------------------------------------------------------

# The tree is rooted at the southwest pin. Its upper levels, from the pin
# along the spine, are the trunk: SLVT repeaters on wide wires at double
# spacing, M6 for the east-west run and M7 for the north-south legs. On a trial netlist, a hand-built fishbone of repeaters with taps
# every 51 um had its taps 205 ps apart before any balancing, so the tree
# builder balances the whole tree from the pin instead.
lassign $::env(CTS_TRUNK_BUFFERS) root_cell trunk_cell
set cts_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
clock_tree_synthesis \
  -root_buf $root_cell \
  -tree_buf $trunk_cell \
  -buf_list $::env(CTS_BUF_LIST) \
  {*}$cts_options

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Trunk nets are those within CTS_TRUNK_LEVELS buffers of the pin.
set trunk_nets [list $clock_net]
set level_nets [list $clock_net]
for {set level 1} {$level < $::env(CTS_TRUNK_LEVELS)} {incr level} {
  set next {}
  foreach net $level_nets {
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend next $out }
    }
  }
  lappend trunk_nets {*}$next
  set level_nets $next
}

# The rule names each trunk layer, so that the run in either direction gets
# it. With M7 alone (run R6) the east-west run went on M6 at normal width.
# Twice the least width is not in the width table of M6 and M7, and the
# router then drew the whole trunk at the least width, so the rule takes the
# next width of the table.
set trunk_width {}
set trunk_spacing {}
foreach layer $::env(CTS_TRUNK_LAYERS) {
  lappend trunk_width $layer $::env(CTS_TRUNK_WIDTH)
  lappend trunk_spacing $layer *2
}
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: [llength $trunk_nets] trunk nets on $::env(CTS_TRUNK_LAYERS), $::env(CTS_TRUNK_WIDTH) um wide"

if {[info exists ::env(CTS_TRUNK_HOOK)]} { source $::env(CTS_TRUNK_HOOK) }

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as fifty flops. Hung straight on a
# leaf net of a trial netlist it delayed that leaf's registers by up to
# 190 ps, so each macro
# gets a buffer of its own beside its clock pins. The buffer is fed
# CTS_MACRO_LEVELS levels above the nearest leaf, so that the macro is
# clocked a little ahead of the registers. That eases the 50 ps hold of its
# inputs, which otherwise takes several buffers on each of the 4,464 pins.
# Only leaves that the free-running clock reaches through buffers alone may
# feed a macro. A leaf behind a clock gate would clock the macro only while
# that gate is enabled.
proc ungated {inst} {
  global clock_net
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[$net getName] eq [$clock_net getName]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
}

set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drives_registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated $driver]} {
    lappend leaf_drivers $driver
  }
}
if {[llength $leaf_drivers] == 0} { error "cts: no ungated leaf of the register tree for the macros" }

set macro_clock_cell [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set by_macro {}
foreach iterm $macro_pins { dict lappend by_macro [[$iterm getInst] getName] $iterm }
set count 0
dict for {name pins} $by_macro {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e15
  foreach driver $leaf_drivers {
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_clock_cell clock_macro_buffer_$count]
  set macro [[lindex $pins 0] getInst]
  set west_pins [expr {$x < [[$macro getBBox] xMin] + [$block micronsToDbu 0.1]}]
  $buffer setLocation [expr {$x + [$block micronsToDbu [expr {$west_pins ? -2.0 : 1.0}]]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clock_macro_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  incr count
}
global_connect
puts "cts: $count macro clock buffers on the register tree"

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
