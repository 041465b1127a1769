# ============================================================================
# scan_enable_sinks.tcl : every scan enable behind the scan_en buffer tree
# ============================================================================

# The repair that buffers scan_en leaves the loads nearest the port on the
# port's own net. Such a scan enable is reached by the port without any of
# the tree's delay, so it misses hold in mode shift, and the port drives
# logic with no buffer between. Each load of the port net other than the
# tree's own buffers is moved to the tree net that drives the nearest other
# scan enable. Every tree net that drives a scan enable carries scan_en
# uninverted, or the flops behind it would not shift.
#
# Returns the nets whose loads changed, so that the caller routes them again.

proc move_scan_enable_sinks {block} {
  set port_net [$block findNet scan_en]
  if {$port_net eq "NULL"} { error "scan_enable_sinks: no net scan_en" }

  # Loads of the port net that are scan enables
  set moved {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} { lappend moved $iterm }
  }
  if {[llength $moved] == 0} {
    puts "scan_enable_sinks: the port net drives no scan enable"
    return {}
  }

  # Scan enables on the tree, by place
  set leaves {}
  foreach net [$block getNets] {
    if {$net eq $port_net || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  if {[llength $leaves] == 0} { error "scan_enable_sinks: no scan enable on the tree" }

  set nets [dict create [$port_net getName] $port_net]
  foreach iterm $moved {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    dict set nets [$best getName] $best
    puts [format "scan_enable_sinks: %s/SE moved from scan_en to %s, %.2f um away" \
      [$inst getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  # The port net now drives the tree's buffers alone.
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      error "scan_enable_sinks: [[$iterm getInst] getName]/SE still on scan_en"
    }
  }
  puts "scan_enable_sinks: [llength $moved] scan enables moved behind the tree"
  return [dict values $nets]
}
