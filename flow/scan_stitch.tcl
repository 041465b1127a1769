# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

# Flops are ranked west to east and cut into chains of equal length, so
# chain k covers the k-th eighth of the flops. Each chain runs south along
# its west half and back north along its east half, in bands that alternate
# direction, so that it starts and ends below its ports on the north edge.
# The chains invert, since the scan flops have only QN.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band   [expr {round(5.4 * $dbu)}]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The first stage of the reset synchronizer is the flop whose D input is the
# rst_n port, directly or through buffers.
proc driven_by_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    set input [[$iterm getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [driven_by_port [$input getNet] $port [expr {$depth - 1}]]
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------

set flops {}
set first_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [location $inst] x y
  lappend flops [list $inst $x $y]
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [driven_by_port $data rst_n 4]} { lappend first_stage $inst }
}
if {[llength $first_stage] != 1} {
  error "scan_stitch: found [llength $first_stage] first reset stages, expected 1"
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc snake {members downward} {
  global band
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $band}] $member
  }
  set order {}
  set bands [lsort -integer [dict keys $rows]]
  if {$downward} { set bands [lreverse $bands] }
  set eastward 1
  foreach key $bands {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set orders {}
for {set k 0} {$k < $chains} {incr k} {
  set from [expr {$k * $count / $chains}]
  set to   [expr {($k + 1) * $count / $chains - 1}]
  set members [lrange $flops $from $to]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [snake [lrange $members 0 [expr {$half - 1}]] 1] \
    [snake [lrange $members $half end] 0]]

  # No chain may end on the first stage of the reset synchronizer, because
  # its output would then feed the scan_out port as well as the second stage.
  if {[lindex $order end 0] eq [lindex $first_stage 0]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend orders [lmap member $order { lindex $member 0 }]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  return $bterm
}

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $orders $k]

  set scan_in [port_net "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${k}_[llength $lengths]_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. The tie is dropped and the port moves to the
  # last flop of the chain.
  set scan_out [port_net "scan_out\[$k\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  lappend lengths [llength $order]
}

puts "scan_stitch: $count flops in $chains chains of [join $lengths {, }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan_stitch: chain lengths differ by more than one flop"
}
