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

# A speed grade takes every signal pin from the final layout of the release
# whose chip floorplan it shares, because the pin placer's choice within a
# region follows the netlist.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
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
