# ============================================================================
# metal_eco.tcl : spare cells rewired into the changed registers
# ============================================================================

source flow/common.tcl
load_design

# ----------------------------------------------------------------------------
# Registers of the RTL by name
# ----------------------------------------------------------------------------

# Synthesis appends the register kind to the RTL name ($_DFFE_PP_ and the
# like) and the DEF escapes brackets, so both are ignored in the match.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.+?)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "metal_eco: no register $name" }
  return [dict get $::registers $name]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc instance {name} {
  if {[regexp {^spare_} $name]} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: no spare $name" }
    return $inst
  }
  return [register $name]
}

# ----------------------------------------------------------------------------
# Fix table: every source resolved before the first edit
# ----------------------------------------------------------------------------

set edits {}
set table [open $::env(METAL_ECO_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} { error "metal_eco: unparsed line $line" }
  lassign $fields inst_name pin source
  set inst [instance $inst_name]
  set iterm [pin_of $inst $pin]
  if {![regexp {^(qn|d|net|new):(.+)$} $source -> kind name]} { error "metal_eco: unknown source $source" }
  switch -- $kind {
    qn  { set net [[pin_of [register $name] QN] getNet] }
    d   { set net [[pin_of [register $name] D] getNet] }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "metal_eco: no start net $name" }
    }
    new { set net $name }
  }
  if {$kind ne "new" && $net eq "NULL"} { error "metal_eco: $source has no net" }
  lappend edits [list $inst $iterm $kind $net]
}
close $table

# ----------------------------------------------------------------------------
# Pins moved
# ----------------------------------------------------------------------------

set changed [dict create]
set used [dict create]
foreach edit $edits {
  lassign $edit inst iterm kind net
  set old [$iterm getNet]
  set spare [regexp {^spare_(\d+)_} [$inst getName] -> cluster]

  # A spare input leaves its own tie net, a spare output is open, and a
  # register's D leaves its release 1.4 net.
  if {$spare && [$iterm isInputSignal]} {
    if {$old eq "NULL" || ![regexp "^spare_${cluster}_(lo|hi)\$" [$old getName]]} {
      error "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is not on its tie net"
    }
  } elseif {$spare} {
    if {$old ne "NULL"} { error "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is already connected" }
  } elseif {$old eq "NULL"} {
    error "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
  }
  if {$spare} { dict set used [$inst getName] [[$inst getMaster] getName] }

  if {$kind eq "new"} {
    set name $net
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set changed $name new
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] existing
  }
  $iterm connect $net
  if {![dict exists $changed [$net getName]]} { dict set changed [$net getName] existing }
}

# ----------------------------------------------------------------------------
# Trim table: wire pieces of a net that only loses loads
# ----------------------------------------------------------------------------

# A net whose wire reaches layers above the plan's keeps its wire, less the
# pieces that led to the pins moved off it, so that those layers stay as
# they are. Each piece is written as the decoder reads it, with its
# replacement or a dash.
set trims [dict create]
set table [open $::env(METAL_ECO_TRIM)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} { error "metal_eco: unparsed trim line $line" }
  lassign $fields name layer piece replacement
  dict lappend trims $name [list "$layer $piece" $replacement]
}
close $table

proc wire_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set piece ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        if {$piece ne ""} { lappend pieces $piece }
        set piece [list [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4       { lappend piece {*}[$decoder getPoint] }
      7       { lappend piece VIA [[$decoder getTechVia] getName] }
      8       { lappend piece RECT {*}[$decoder getRect] }
      12      break
      default { error "metal_eco: wire step $op, which the trim does not read" }
    }
  }
  if {$piece ne ""} { lappend pieces $piece }
  return $pieces
}

proc trim_wire {net rows} {
  set pieces [wire_pieces [$net getWire]]
  foreach row $rows {
    lassign $row wanted replacement
    set found [lsearch -all -exact [lmap piece $pieces { concat [lindex $piece 0] [lrange $piece 2 end] }] $wanted]
    if {[llength $found] != 1} { error "metal_eco: [$net getName] has [llength $found] pieces $wanted" }
    set index [lindex $found 0]
    if {$replacement eq "-"} {
      set pieces [lreplace $pieces $index $index]
    } else {
      lset pieces $index [concat [lrange [lindex $pieces $index] 0 1] $replacement]
    }
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach piece $pieces {
    set items [lassign $piece layer type]
    $encoder newPath [$::tech findLayer $layer] $type
    while {[llength $items] > 0} {
      switch -- [lindex $items 0] {
        VIA {
          $encoder addTechVia [$::tech findVia [lindex $items 1]]
          set items [lrange $items 2 end]
        }
        RECT {
          $encoder addRect {*}[lrange $items 1 4]
          set items [lrange $items 5 end]
        }
        default {
          $encoder addPoint [lindex $items 0] [lindex $items 1]
          set items [lrange $items 2 end]
        }
      }
    }
  }
  $encoder end
  puts "metal_eco: [$net getName] trimmed by [llength $rows] pieces, [llength $pieces] kept"
}

# ----------------------------------------------------------------------------
# Wires of the changed nets removed or trimmed, open drivers listed
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set listing [open $stage_dir/changed_nets.txt w]
set open_drivers 0
dict for {name kind} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {[dict exists $trims $name]} {
    if {$kind ne "existing"} { error "metal_eco: $name is new and has no wire to trim" }
    trim_wire $net [dict get $trims $name]
    set kind trimmed
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  # An input port drives its net, an output port is a load.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 && ![string match spare_* $name]} { error "metal_eco: $name has $drivers drivers" }
  if {$loads == 0} {
    puts "metal_eco: $name no longer drives a load; its driver stays in place"
    incr open_drivers
  }
  puts $listing "$name\t$kind\t$loads"
}
close $listing

set cells [open $stage_dir/used_spares.txt w]
dict for {name master} $used { puts $cells $name }
close $cells

puts "metal_eco: [llength $edits] pins moved, [dict size $used] spares used,\
  [llength [lsearch -all [dict values $changed] new]] new nets,\
  [llength [lsearch -all [dict values $changed] existing]] start nets changed, $open_drivers open drivers"

write_db $stage_dir/edited.odb
