# ============================================================================
# bus_slack.tcl : routed slack, length and layers of bus segments
# ============================================================================

# One corner is loaded in each session, with the final parasitics read for it:
# setup at the slow corner, which also measures the routing, and hold at the
# fast corner.
set corner $::env(TIMING_CORNER)
set check  [dict get {slow setup fast hold} $corner]

define_corners $corner
set libraries [dict get {slow LIB_SLOW fast LIB_FAST} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(INPUT_SPEF)
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Each end of a segment is a kind and a regular expression that must match
# whole names: reg (register instances), pin (instance/pin) or port. Ports
# are given as a list of bus names, because an alternation of bit patterns
# matched only one port. A segment that starts at macro outputs is timed
# through those pins.

set reg {\[[0-9]+\]\$_.*}
set any {\[[0-9]+\]}

proc bits {low count} {
  set numbers {}
  for {set bit $low} {$bit < $low + $count} {incr bit} { lappend numbers $bit }
  return "\\\[([join $numbers |])\\\]\\\$_.*"
}

set capture_macro {u_capture_buffer\.g_bank\[[0-7]\]\.u_sram\.u_macro}
set history_macro {u_weight_history\.g_bank\[[0-3]\]\.u_sram\.u_macro}

set segments {}
lappend segments \
  [list P1 - port {pilot_valid pilot_subband pilot_data} \
             reg  "u_capture_buffer\\.pilot_(valid|subband|data)_q(${any})?\\\$_.*"] \
  [list P2 - reg  "u_capture_buffer\\.pilot_(valid|subband|data)_q(${any})?\\\$_.*" \
             reg  "u_capture_buffer\\.write_(valid|bank|address|data)_q(${any})?\\\$_.*"] \
  [list P3 - reg  "u_capture_buffer\\.write_(valid|bank|address|data)_q(${any})?\\\$_.*" \
             pin  "$capture_macro/(wd_in$any|addr_in$any|we_in|ce_in)"] \
  [list C1 - pin  "$capture_macro/rd_out$any" \
             reg  "u_capture_buffer\\.select_data_q$reg"] \
  [list C2 - reg  "u_capture_buffer\\.select_data_q$reg" \
             reg  "u_capture_buffer\\.station_data\\\[1\\\]$reg"] \
  [list C3 - reg  "u_capture_buffer\\.station_data\\\[1\\\]$reg" \
             reg  "u_scheduler\\.g_snapshot\\\[0\\\]\\.pilot$reg"]

foreach bank {0 1 2 3 4 5 6} {
  set macro "u_factor_store\\.g_rbank\\\[$bank\\\]\\.u_regfile\\.u_macro"
  set station "u_factor_store\\.g_rbank\\\[$bank\\\]"
  lappend segments \
    [list X1 R$bank reg "u_scheduler\\.r_read_(valid|bank$any|address$any)\\\$_.*" \
                    reg "u_factor_store\\.r_request_enable[bits $bank 1]|u_factor_store\\.r_request_address[bits [expr {7 * $bank}] 7]"] \
    [list X2 R$bank reg "u_factor_store\\.r_request_enable[bits $bank 1]|u_factor_store\\.r_request_address[bits [expr {7 * $bank}] 7]" \
                    pin "$macro/(raddr_in$any|ren_in)"] \
    [list X3 R$bank pin "$macro/rdata_out$any" \
                    reg "$station\\.station_(re|im)$reg"] \
    [list X4 R$bank reg "$station\\.station_(re|im)$reg" \
                    reg "g_pe\\\[0\\\]\\.u_internal_pe\\.r_(re|im)_1$reg"] \
    [list X5 R$bank reg "g_pe\\\[0\\\]\\.u_internal_pe\\.out_r_(re|im)$reg" \
                    reg "$station\\.write_(re|im)$reg"] \
    [list X6 R$bank reg "$station\\.write_(address|re|im)$reg|u_factor_store\\.r_write_enable[bits $bank 1]" \
                    pin "$macro/(waddr_in$any|wdata_in$any|wen_in)"]
}

foreach bank {0 1} {
  set macro "u_factor_store\\.g_dbank\\\[$bank\\\]\\.u_regfile\\.u_macro"
  set station "u_factor_store\\.g_dbank\\\[$bank\\\]"
  lappend segments \
    [list X1 D$bank reg "u_scheduler\\.d_read_(valid|bank|address$any)\\\$_.*" \
                    reg "u_factor_store\\.d_request_enable[bits $bank 1]|u_factor_store\\.d_request_address[bits [expr {7 * $bank}] 7]"] \
    [list X2 D$bank reg "u_factor_store\\.d_request_enable[bits $bank 1]|u_factor_store\\.d_request_address[bits [expr {7 * $bank}] 7]" \
                    pin "$macro/(raddr_in$any|ren_in)"] \
    [list X3 D$bank pin "$macro/rdata_out$any" \
                    reg "$station\\.station$reg"] \
    [list X4 D$bank reg "$station\\.station$reg" \
                    reg "u_boundary_pe\\.d_1$reg"] \
    [list X5 D$bank reg "u_boundary_pe\\.d_new_5$reg" \
                    reg "$station\\.write_value$reg"] \
    [list X6 D$bank reg "$station\\.write_(address|value)$reg|u_factor_store\\.d_write_enable[bits $bank 1]" \
                    pin "$macro/(waddr_in$any|wdata_in$any|wen_in)"]
}

lappend segments \
  [list H1 - reg  "u_flush_unit\\.history_write_(valid|beam$any|subband$any|data$any)\\\$_.*" \
             reg  "u_weight_history\\.(write_pending|write_beam$any|write_subband$any|write_data_q$any)\\\$_.*"] \
  [list H2 - reg  "u_weight_history\\.write_data_q$reg" \
             pin  "$history_macro/wd_in$any"] \
  [list H3 - pin  "$history_macro/rd_out$any" \
             reg  "u_weight_history\\.weight_data$reg"] \
  [list H4 - reg  "u_weight_history\\.weight_(valid|beam$any|subband$any|data$any)\\\$_.*" \
             port {weight_valid weight_beam weight_subband weight_data}]

# ----------------------------------------------------------------------------
# Ends of a segment
# ----------------------------------------------------------------------------

proc find_objects {kind pattern} {
  switch $kind {
    reg  { return [get_cells -quiet -regexp "($pattern)"] }
    pin  { return [get_pins  -quiet -regexp $pattern] }
    port { return [get_ports -quiet -regexp $pattern] }
  }
  error "bus_slack: unknown kind $kind"
}

# Scan inputs are left out, because the stitched chains would add short
# register-to-register wires that are no part of the bus.
proc data_pins {kind objects side} {
  if {$kind ne "reg"} { return $objects }
  if {$side eq "start"} {
    return [get_pins -of_objects $objects -filter "direction == output"]
  }
  set pins {}
  foreach pin [get_pins -of_objects $objects -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[regexp {/(SI|SE)$} [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

proc centre {kind objects} {
  set x 0.0
  set y 0.0
  foreach object $objects {
    switch $kind {
      reg  { set box [[sta::sta_to_db_inst $object] getBBox] }
      pin  { set box [[sta::sta_to_db_pin $object] getBBox] }
      port { set box [[sta::sta_to_db_port $object] getBBox] }
    }
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $objects]
  list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

# ----------------------------------------------------------------------------
# Routed wire
# ----------------------------------------------------------------------------

# The drawn wire of a net as pieces {layer x0 y0 x1 y1} and vias
# {x y lower upper}, in database units. The router writes each piece as a
# path of its own, so the pieces are joined later by their coordinates.
proc wire_pieces {net} {
  set pieces {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {{} {}} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        lappend pieces [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set upper [[$decoder getLayer] getName]
      if {$previous ne ""} { lappend vias [list {*}$previous $layer $upper] }
      set layer $upper
    }
  }
  odb::delete_dbWireDecoder $decoder
  list $pieces $vias
}

# The wire as a graph of points on layers. A piece is cut wherever another
# piece or a via ends on it, because branches often start in the middle of a
# piece. The graph is a dict of node -> {next length next length ...}.
proc wire_graph {pieces vias} {
  set nodes {}
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    dict set nodes [list $layer $x0 $y0] 1
    dict set nodes [list $layer $x1 $y1] 1
  }
  foreach via $vias {
    lassign $via x y lower upper
    dict set nodes [list $lower $x $y] 1
    dict set nodes [list $upper $x $y] 1
  }
  set columns {}
  set rows {}
  foreach node [dict keys $nodes] {
    lassign $node layer x y
    dict lappend columns "$layer $x" $y
    dict lappend rows "$layer $y" $x
  }

  set graph {}
  foreach node [dict keys $nodes] { dict set graph $node {} }
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    if {$x0 == $x1} {
      set low [expr {min($y0, $y1)}]
      set high [expr {max($y0, $y1)}]
      set stops [lsort -integer -unique [lmap y [dict get $columns "$layer $x0"] {
        if {$y < $low || $y > $high} continue
        set y
      }]]
      set ends [lmap y $stops { list $layer $x0 $y }]
    } elseif {$y0 == $y1} {
      set low [expr {min($x0, $x1)}]
      set high [expr {max($x0, $x1)}]
      set stops [lsort -integer -unique [lmap x [dict get $rows "$layer $y0"] {
        if {$x < $low || $x > $high} continue
        set x
      }]]
      set ends [lmap x $stops { list $layer $x $y0 }]
    } else {
      set ends [list [list $layer $x0 $y0] [list $layer $x1 $y1]]
    }
    for {set i 1} {$i < [llength $ends]} {incr i} {
      set a [lindex $ends [expr {$i - 1}]]
      set b [lindex $ends $i]
      set length [expr {abs([lindex $b 1] - [lindex $a 1]) + abs([lindex $b 2] - [lindex $a 2])}]
      dict lappend graph $a $b $length
      dict lappend graph $b $a $length
    }
  }
  foreach via $vias {
    lassign $via x y lower upper
    dict lappend graph [list $lower $x $y] [list $upper $x $y] 0
    dict lappend graph [list $upper $x $y] [list $lower $x $y] 0
  }
  return $graph
}

proc distances {graph source} {
  set distance [dict create $source 0]
  set queue [list $source]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set base [dict get $distance $node]
    foreach {next length} [dict get $graph $node] {
      set total [expr {$base + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        lappend queue $next
      }
    }
  }
  return $distance
}

# The node of the graph nearest to a pin shape
proc pin_node {graph box} {
  lassign $box x_min y_min x_max y_max
  set best {}
  set best_gap {}
  foreach node [dict keys $graph] {
    lassign $node layer x y
    set gap [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $node
      set best_gap $gap
    }
  }
  return $best
}

proc db_terminal {pin} {
  if {[get_property $pin is_port]} { return [$::block findBTerm [get_full_name $pin]] }
  sta::sta_to_db_pin $pin
}

proc box_of {terminal} {
  set box [$terminal getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Routed distance from a net's driver to one load, in database units, or -1
# where the drawn wire does not join them. The graph and the distances from
# the driver are kept for each net.
proc routed {driver load} {
  set net [$driver getNet]
  set name [$net getName]
  if {![dict exists $::routes $name]} {
    set graph [wire_graph {*}[wire_pieces $net]]
    if {[dict size $graph] == 0} { return -1 }
    set source [pin_node $graph [box_of $driver]]
    dict set ::routes $name [list $graph [distances $graph $source]]
  }
  lassign [dict get $::routes $name] graph distance
  set target [pin_node $graph [box_of $load]]
  expr {[dict exists $distance $target] ? [dict get $distance $target] : -1}
}
set ::routes {}

# Length of a timing path along its wire: the routed distance of every net
# from the driving pin to the pin that the path enters.
proc path_length {path} {
  set total 0
  set points [get_property $path points]
  set previous [get_property [lindex $points 0] pin]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set from [db_terminal $previous]
    set to   [db_terminal $pin]
    if {[$from getNet] ne "NULL" && [$from getNet] eq [$to getNet]
        && !([get_property $previous is_port] && [get_property $pin is_port])} {
      set step [routed $from $to]
      if {$step < 0} { return -1 }
      incr total $step
    }
    set previous $pin
  }
  return $total
}

# Drawn wire of the segment's nets by layer, and the part of it that lies over
# a macro.
proc wire_by_layer {nets lengths_name over_name} {
  upvar $lengths_name lengths $over_name over
  set routed 0
  foreach net $nets {
    lassign [wire_pieces $net] pieces
    if {[llength $pieces] == 0} continue
    incr routed
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1
      dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        set dx [expr {min(max($x0, $x1), $x_max) - max(min($x0, $x1), $x_min)}]
        set dy [expr {min(max($y0, $y1), $y_max) - max(min($y0, $y1), $y_min)}]
        if {$dx < 0 || $dy < 0} continue
        dict incr over $layer [expr {$dx + $dy}]
      }
    }
  }
  return $routed
}

# The boxes are taken 1 um inside the macro edge, so that the M4 stubs that
# reach the pins on that edge do not count as wire over the macro.
set ::macro_boxes {}
set inset [expr {round($::dbu)}]
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x_min y_min x_max y_max
  lappend ::macro_boxes [list [expr {$x_min + $inset}] [expr {$y_min + $inset}] \
                              [expr {$x_max - $inset}] [expr {$y_max - $inset}]]
}

proc segment_nets {start_pins end_pins} {
  set forward {}
  foreach pin [get_fanout -from $start_pins -flat] { dict set forward [get_full_name $pin] $pin }
  set nets {}
  foreach pin [get_fanin -to $end_pins -flat] {
    if {![dict exists $forward [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} { dict set nets [get_full_name $net] [sta::sta_to_db_net $net] }
  }
  dict values $nets
}

proc microns_by_layer {lengths} {
  set words {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend words [format "%s=%.1f" $layer [expr {double([dict get $lengths $layer]) / $::dbu}]]
  }
  join $words " "
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The worst path to every end pin, and up to as many more as there are
# starts for each end, so that every bank of a read bus is measured.
proc segment_paths {delay start_kind start end} {
  set from [expr {$start_kind eq "pin" ? [list -through $start] : [list -from $start]}]
  set count [expr {max(1, min(16, ([llength $start] + [llength $end] - 1) / [llength $end]))}]
  find_timing_paths {*}$from -to $end -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count $count -unique_paths_to_endpoint -sort_by_slack
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set delay [dict get {setup max hold min} $check]
set failures 0
set rows {}
set fields {seg bank starts ends paths}
if {$check eq "setup"} {
  lappend fields setup_ps start_x start_y end_x end_y shortest_um median_um longest_um nets wire_um over_macros_um \
    layers_um over_macros_um_by_layer longest_to
} else {
  lappend fields hold_ps
}
lappend rows [join $fields \t]

foreach segment $segments {
  lassign $segment id bank start_kind start_pattern end_kind end_pattern
  set start [find_objects $start_kind $start_pattern]
  set end   [find_objects $end_kind $end_pattern]
  if {[llength $start] == 0 || [llength $end] == 0} {
    set side [expr {[llength $start] == 0 ? "start $start_kind $start_pattern" : "end $end_kind $end_pattern"}]
    lappend rows "FAIL $id $bank matches nothing at its $side"
    incr failures
    continue
  }

  set end_pins [data_pins $end_kind $end end]
  set paths [segment_paths $delay $start_kind $start $end_pins]
  if {[llength $paths] == 0} {
    lappend rows "FAIL $id $bank has no timed path from its [llength $start] starts to its [llength $end] ends"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set row [list $id $bank [llength $start] [llength $end] [llength $paths] [format %+.1f $slack]]
  if {$check eq "hold"} {
    lappend rows [join $row \t]
    continue
  }

  lassign [centre $start_kind $start] start_x start_y
  lassign [centre $end_kind $end] end_x end_y
  set longest -1
  set lengths {}
  set broken 0
  foreach path $paths {
    set length [path_length $path]
    if {$length < 0} {
      incr broken
      continue
    }
    lappend lengths $length
    if {$length > $longest} {
      set longest $length
      set longest_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$broken} {
    lappend rows "FAIL $id $bank has $broken of [llength $paths] paths whose wire does not join a driver to its load"
    incr failures
    continue
  }

  set lengths [lsort -integer $lengths]
  set shortest [lindex $lengths 0]
  set median [lindex $lengths [expr {[llength $lengths] / 2}]]

  set layer_lengths {}
  set over {}
  set nets [segment_nets [data_pins $start_kind $start start] $end_pins]
  set routed [wire_by_layer $nets layer_lengths over]
  set total 0
  dict for {layer value} $layer_lengths { incr total $value }
  set total_over 0
  dict for {layer value} $over { incr total_over $value }
  if {$total == 0 || $routed < [llength $nets]} {
    lappend rows "FAIL $id $bank has routed wire on $routed of its [llength $nets] nets"
    incr failures
    continue
  }

  lappend row {*}[lmap value [list $start_x $start_y $end_x $end_y] { format %.1f $value }] \
    {*}[lmap value [list $shortest $median $longest] { format %.1f [expr {double($value) / $::dbu}] }] \
    [llength $nets] [format %.1f [expr {double($total) / $::dbu}]] [format %.1f [expr {double($total_over) / $::dbu}]] \
    [microns_by_layer $layer_lengths] [microns_by_layer $over] $longest_end
  lappend rows [join $row \t]
}

lappend rows [expr {$failures ? "FAIL $failures of [llength $segments] segments could not be measured at $corner" \
                              : "PASS all [llength $segments] segments measured at $corner"}]
set report [open $::env(REPORT) w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
if {$failures} { exit 1 }
