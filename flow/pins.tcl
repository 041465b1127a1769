# ============================================================================
# pins.tcl : port placement by edge
# ============================================================================

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc edge_range {from to} {
  format "%.3f-%.3f" $from $to
}

# Heights of the macro rows, which bound the spine on the east edge
set south_top $core_y0
set north_bottom $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < [$block micronsToDbu [expr {$core_x1 - 1.0}]]} continue
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top    [expr {double([$box yMax]) / $dbu}]
  if {$bottom - $core_y0 < $core_y1 - $top} {
    set south_top [expr {max($south_top, $top)}]
  } else {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  }
}
set spine_low  [expr {$south_top + 2.0}]
set spine_high [expr {$north_bottom - 2.0}]

# ----------------------------------------------------------------------------
# Clock and reset, southwest corner
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names {clk rst_n} -region left:[edge_range 2.5 4.0]

# ----------------------------------------------------------------------------
# Pilot port, west edge
# ----------------------------------------------------------------------------

set pilot [concat pilot_valid [bus_bits pilot_subband 5] [bus_bits pilot_data 256]]
set_io_pin_constraint -pin_names $pilot -region left:[edge_range 6.0 [expr {$core_y1 - 2.0}]]
set_io_pin_constraint -pin_names $pilot -group -order

# ----------------------------------------------------------------------------
# Weight port, east edge between the history rows
# ----------------------------------------------------------------------------

set weight [concat weight_valid [bus_bits weight_beam 3] [bus_bits weight_subband 5] [bus_bits weight_data 224]]
set_io_pin_constraint -pin_names $weight -region right:[edge_range $spine_low $spine_high]
set_io_pin_constraint -pin_names $weight -group -order

# ----------------------------------------------------------------------------
# Configuration link, south edge by the scheduler
# ----------------------------------------------------------------------------

set config [concat cfg_in_valid cfg_in_ready [bus_bits cfg_in_data 32] \
  cfg_out_valid cfg_out_ready [bus_bits cfg_out_data 32]]
lassign [span_of {0.46 0.54}] from to
set_io_pin_constraint -pin_names $config -region bottom:[edge_range $from $to]
set_io_pin_constraint -pin_names $config -group -order

# ----------------------------------------------------------------------------
# Beam strobe, south edge in the history channel
# ----------------------------------------------------------------------------

set beam [concat beam_strobe [bus_bits beam_index 3]]
set_io_pin_constraint -pin_names $beam \
  -region bottom:[edge_range [expr {$west + $width + 2.0}] [expr {$east - 2.0}]]
set_io_pin_constraint -pin_names $beam -group -order

# ----------------------------------------------------------------------------
# Scan, north edge
# ----------------------------------------------------------------------------

# scan_in[k] and scan_out[k] sit above the k-th eighth of the block, where
# chain k is stitched.
set chains $::env(SCAN_CHAINS)
for {set k 0} {$k < $chains} {incr k} {
  lassign [span_of [list [expr {double($k) / $chains}] [expr {double($k + 1) / $chains}]]] from to
  set_io_pin_constraint -pin_names [list "scan_in\[$k\]" "scan_out\[$k\]"] \
    -region top:[edge_range [expr {$from + 1.0}] [expr {$to - 1.0}]]
}
lassign [span_of {0.45 0.55}] from to
set_io_pin_constraint -pin_names scan_en -region top:[edge_range $from $to]

# The compact outline keeps release 1.5's order of pins on every edge, but
# not their places, since its east and north pins lie outside the new die.
# Each edge is placed as one ordered run. The pins of a bus are packed two
# tracks apart from an anchor in the new floorplan, scan pins keep their
# share of the edge, and every pin lies at least two tracks past the one
# before it.
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  set source [open $::env(PIN_ORDER_DEF)]
  set text [read $source]
  close $source
  regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> pin_text
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_die_x old_die_y
  set old_die_x [expr {double($old_die_x) / $def_units}]
  set old_die_y [expr {double($old_die_y) / $def_units}]
  set margin $::env(CORE_MARGIN)
  set old_length [expr {$old_die_x - 2 * $margin}]

  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set edges {west {} east {} south {} north {}}
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $pin_text] {
    set x [expr {double($x) / $def_units}]
    set y [expr {double($y) / $def_units}]
    if {$x < 0.5} {
      set edge west; set along $y
    } elseif {$x > $old_die_x - 0.5} {
      set edge east; set along $y
    } elseif {$y < 0.5} {
      set edge south; set along $x
    } else {
      set edge north; set along $x
    }
    set size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    dict lappend edges $edge [list $along $name $layer $size]
  }

  set die    [$block getDieArea]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  lassign [macro_span $::env(CAPTURE_SPAN)] capture_start capture_end
  lassign [macro_span $::env(FACTOR_SPAN)] factor_start factor_end
  set config_middle [expr {($capture_end + $factor_start) / 2}]
  set beam_start [expr {$west + $width + 2.0}]

  # Anchor of each pin: a run of a bus starts where it is centred on its
  # anchor, a single pin at its own.
  proc run_anchor {names centre pitch} {
    set anchors {}
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set k 0
    foreach name $names {
      dict set anchors $name [expr {$first + $k * $pitch}]
      incr k
    }
    return $anchors
  }

  set placed 0
  foreach edge {west east south north} {
    set pins [lsort -real -index 0 [dict get $edges $edge]]
    set layer [lindex $pins 0 2]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [expr {double($origin) / $dbu}]
    set step   [expr {double($step) / $dbu}]
    set pitch  [expr {2 * $step}]

    set names {}
    foreach pin $pins { lappend names [lindex $pin 1] }
    set anchors {}
    switch $edge {
      west {
        foreach pin $pins {
          lassign $pin along name
          if {$name in {clk rst_n}} { dict set anchors $name $along }
        }
        set bus [lsearch -all -inline -glob $names pilot_*]
        set anchors [dict merge $anchors [run_anchor $bus $middle $pitch]]
      }
      east {
        set anchors [run_anchor [lsearch -all -inline -glob $names weight_*] $middle $pitch]
      }
      south {
        set anchors [run_anchor [lsearch -all -inline -glob $names cfg_*] $config_middle $pitch]
        set beam [lsearch -all -inline -glob $names beam_*]
        set anchors [dict merge $anchors \
          [run_anchor $beam [expr {$beam_start + ([llength $beam] - 1) * $pitch / 2.0}] $pitch]]
      }
      north {
        foreach pin $pins {
          lassign $pin along name
          dict set anchors $name [expr {$core_x0 + ($along - $margin) * $core_length / $old_length}]
        }
      }
    }

    set edge_length [expr {$edge in {west east} ? $die_y1 : $die_x1}]
    set last -1.0
    foreach pin $pins {
      lassign $pin along name layer size
      if {![dict exists $anchors $name]} { error "pins: no anchor for $name on the $edge edge" }
      set along [expr {max([dict get $anchors $name], $last + $pitch)}]
      set along [expr {$origin + ceil(($along - $origin) / $step - 1e-6) * $step}]
      if {$along < 1.0 || $along > $edge_length - 1.0} {
        error "pins: $name falls at [format %.3f $along] um, outside the $edge edge"
      }
      set depth [expr {[lindex $size [expr {$edge in {west east} ? 0 : 1}]] / 2.0}]
      switch $edge {
        west  { set location [list $depth $along] }
        east  { set location [list [expr {$die_x1 - $depth}] $along] }
        south { set location [list $along $depth] }
        north { set location [list $along [expr {$die_y1 - $depth}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      set last $along
      incr placed
    }
    puts [format "pins: %d on the %s edge, %.3f to %.3f um, in the order of %s" \
      [llength $pins] $edge [dict get $anchors [lindex $names 0]] $last $::env(PIN_ORDER_DEF)]
  }

  # Each edge's order read back from the database
  foreach edge {west east south north} {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x < 0.5} { set side west } elseif {$x > $die_x1 - 0.5} { set side east } \
        elseif {$y < 0.5} { set side south } else { set side north }
      if {$side eq $edge} { lappend found [list [expr {$edge in {west east} ? $y : $x}] [$bterm getName]] }
    }
    set order {}
    foreach pin [lsort -real -index 0 $found] { lappend order [lindex $pin 1] }
    set wanted {}
    foreach pin [lsort -real -index 0 [dict get $edges $edge]] { lappend wanted [lindex $pin 1] }
    if {$order ne $wanted} { error "pins: the $edge edge's order differs from $::env(PIN_ORDER_DEF)" }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} {
    error "pins: $placed pins found in $::env(PIN_ORDER_DEF), but the block has $ports signal ports"
  }
} elseif {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  # A speed grade takes every signal pin from the final layout of the
  # release whose chip floorplan it shares, because the pin placer's choice
  # within a region follows the netlist.
  set source [open $::env(PIN_SOURCE_DEF)]
  set text [read $source]
  close $source
  regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> pin_text
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set placed 0
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $pin_text] {
    set center [list [expr {($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {($y + ($y0 + $y1) / 2.0) / $def_units}]]
    set size   [list [expr {($x1 - $x0) / $def_units}] [expr {($y1 - $y0) / $def_units}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    incr placed
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} {
    error "pins: $placed pins taken from $::env(PIN_SOURCE_DEF), but the block has $ports signal ports"
  }
  puts "pins: $placed pins placed as in $::env(PIN_SOURCE_DEF)"
} else {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}
