# ============================================================================
# bus_slack.tcl : routed slack, length and layers of bus segments
# ============================================================================

source flow/common.tcl
load_design

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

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
# Routed wire by layer
# ----------------------------------------------------------------------------

# The length of a path is summed between its points on the layer of each
# point. A via moves the path to its top layer at the same point.
proc add_wire {net lengths_name} {
  upvar $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $step
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
              || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    }
  }
  odb::delete_dbWireDecoder $decoder
  return 1
}

proc segment_nets {start_pins end_pins} {
  set forward {}
  foreach pin [get_fanout -from $start_pins -flat] { dict set forward [get_full_name $pin] $pin }
  set nets {}
  foreach pin [get_fanin -to $end_pins -flat] {
    if {![dict exists $forward [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} { dict set nets [get_full_name $net] $net }
  }
  dict values $nets
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc worst {delay scene start_kind start end} {
  set ends [expr {$start_kind eq "pin" ? [list -through $start] : [list -from $start]}]
  set paths [find_timing_paths {*}$ends -to $end -path_delay $delay -scene $scene \
               -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set slack {}
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
set failures 0
lappend lines "database   $::env(INPUT_DB)"
lappend lines "parasitics $::env(INPUT_SPEF)"
lappend lines "setup at slow and hold at fast in ps, length between group centres (x + y)"
lappend lines ""
lappend lines [format "%-4s %-4s %6s %6s %8s %9s %9s %6s %9s  %s" \
  seg bank starts ends length_um setup_ps hold_ps nets wire_um "layers (share of wire)"]

foreach segment $segments {
  lassign $segment id bank start_kind start_pattern end_kind end_pattern
  set start [find_objects $start_kind $start_pattern]
  set end   [find_objects $end_kind $end_pattern]
  if {[llength $start] == 0 || [llength $end] == 0} {
    set side [expr {[llength $start] == 0 ? "start $start_kind $start_pattern" : "end $end_kind $end_pattern"}]
    lappend lines "FAIL $id $bank matches nothing at its $side"
    incr failures
    continue
  }

  set end_pins [data_pins $end_kind $end end]
  set setup [worst max slow $start_kind $start $end_pins]
  set hold  [worst min fast $start_kind $start $end_pins]
  if {$setup eq "" || $hold eq ""} {
    lappend lines "FAIL $id $bank has no timed path from its [llength $start] starts to its [llength $end] ends"
    incr failures
    continue
  }

  lassign [centre $start_kind $start] start_x start_y
  lassign [centre $end_kind $end] end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]

  set lengths {}
  set routed 0
  set nets [segment_nets [data_pins $start_kind $start start] $end_pins]
  foreach net $nets {
    incr routed [add_wire [sta::sta_to_db_net $net] lengths]
  }
  set total 0
  dict for {layer value} $lengths { incr total $value }
  if {$total == 0 || $routed < [llength $nets]} {
    lappend lines "FAIL $id $bank has routed wire on $routed of its [llength $nets] nets"
    incr failures
    continue
  }
  set shares {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
  }

  lappend lines [format "%-4s %-4s %6d %6d %8.1f %+9.1f %+9.1f %6d %9.1f  %s" \
    $id $bank [llength $start] [llength $end] $length $setup $hold \
    [llength $nets] [expr {double($total) / $::dbu}] [join $shares ", "]]
}

lappend lines [expr {$failures ? "FAIL $failures of [llength $segments] segments could not be measured" \
                                : "PASS all [llength $segments] segments measured"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} { exit 1 }
