# ============================================================================
# worst_paths.tcl : worst paths by class at one corner
# ============================================================================

# One mode and one corner are loaded in each session, with the final
# parasitics read for that corner only, as the sign-off times them.
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set check  $::env(TIMING_CHECK)

define_corners $corner
set libraries [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env([dict get {func SDC_FUNC shift SDC_SHIFT} $mode])
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(INPUT_SPEF)

set delay      [dict get {setup max hold min} $check]
set per_class  [dict get {setup 10 hold 5} $check]
set ps         1e12

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Every class but "other" must hold at least one endpoint, so that a renamed
# unit shows up as a failure rather than as an empty list.
set classes {
  pe       "Processing element, register to register"
  read     "SRAM or register file read"
  crossbar "Crossbar to and from the factor banks"
  port     "Port paths"
  scan     "Scan links (SI pins)"
  other    "Other register paths"
}
set required_classes {pe read crossbar port scan}
set pe_units {u_boundary_pe g_pe\[[0-9]+\]\.u_internal_pe}

# The unit of a flat name is its leading part up to the first u_ instance.
proc unit_of {name} {
  set unit {}
  foreach part [split [lindex [split $name /] 0] .] {
    lappend unit $part
    if {[string match u_* $part]} { return [join $unit .] }
  }
  return top
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { return macro }
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {[llength $cell] && [get_property $cell is_clock_gate]} { return gate }
  if {[llength $cell] && [get_property $cell is_sequential]} { return reg }
  return unknown
}

proc is_pe {unit} {
  foreach pattern $::pe_units {
    if {[regexp "^${pattern}\$" $unit]} { return 1 }
  }
  return 0
}

proc classify {start end} {
  set start_kind [kind_of $start]
  set end_kind   [kind_of $end]
  if {"unknown" in [list $start_kind $end_kind]} { return unknown }
  set start_unit [unit_of [get_full_name $start]]
  set end_unit   [unit_of [get_full_name $end]]
  if {$end_kind eq "reg" && [string match */SI [get_full_name $end]]} { return scan }
  if {"port" in [list $start_kind $end_kind]} { return port }
  if {$start_kind eq "macro"} { return read }
  if {$end_kind eq "macro" && $end_unit eq "u_factor_store"} { return crossbar }
  if {$start_unit ne $end_unit && "u_factor_store" in [list $start_unit $end_unit]
      && ($start_unit eq "u_scheduler" || [is_pe $start_unit] || [is_pe $end_unit])} { return crossbar }
  if {$start_kind eq "reg" && $end_kind eq "reg" && [is_pe $start_unit] && [is_pe $end_unit]} { return pe }
  return other
}

# Registers are named without the suffix that synthesis adds, and without the
# data pin. Scan, gate and macro pins are kept.
proc short_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z][A-Za-z0-9_]*/(D|Q|QN)$} $name {} name
  regsub {\$_[A-Z][A-Za-z0-9_]*/} $name {/} name
  return $name
}

# Bit indices are dropped from the last part of a name only, so that the
# banks of one bus stay apart.
proc bus_of {name} {
  regexp {^(.*[./])?([^./]*)$} $name -> head tail
  regsub -all {\[[0-9]+\]} $tail {[*]} tail
  return $head$tail
}

# ----------------------------------------------------------------------------
# Delay terms of one path
# ----------------------------------------------------------------------------

# Clock arrival at a register or macro clock pin, late for setup and early for
# hold, taken from the timer's arrival window.
proc clock_arrival {inst} {
  set arrivals {}
  foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {$::delay eq "max" ? $late : $early}]
    }
  }
  if {[llength $arrivals] == 0} { error "worst_paths: no clock arrival at [get_full_name $inst]" }
  expr {$::delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}
}

# Returns a dict of the terms that set the slack: the data delay from the
# launching clock pin (or the input pin), its cells and wire, the largest cell
# and net, the clock skew as it counts against the path, and the check time.
proc terms {path} {
  set start [get_property $path startpoint]
  set start_kind [kind_of $start]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last  [get_property [lindex $points end] arrival]
  set launch [expr {$start_kind eq "port" ? $first : [clock_arrival [$start instance]]}]

  set cells 0
  set wire 0.0
  set cell_delay [expr {$first - $launch}]
  set worst_cell [list [expr {$first - $launch}] [short_name $start]]
  set worst_net {0.0 {}}
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set from [get_property $previous pin]
    set to   [get_property $point pin]
    if {![get_property $from is_port] && ![get_property $to is_port]
        && [get_full_name [$from instance]] eq [get_full_name [$to instance]]} {
      incr cells
      set cell_delay [expr {$cell_delay + $step}]
      if {$step > [lindex $worst_cell 0]} {
        set master [get_property [get_lib_cells -of_objects [$to instance]] name]
        set worst_cell [list $step "[get_full_name [$to instance]] ($master)"]
      }
    } else {
      set wire [expr {$wire + $step}]
      if {$step > [lindex $worst_net 0]} {
        set worst_net [list $step [get_full_name [get_nets -of_objects $to]]]
      }
    }
    set previous $point
  }

  set capture [expr {[$path target_clk_delay] * $::ps}]
  set crpr    [expr {[$path check_crpr] * $::ps}]
  set margin  [expr {[$path margin] * $::ps}]
  if {$start_kind eq "port" || [$path is_path_delay]} {
    set skew {}
  } elseif {$::delay eq "max"} {
    set skew [expr {$capture + $crpr - $launch}]
  } else {
    set skew [expr {$launch + $crpr - $capture}]
  }
  dict create data [expr {$last - $launch}] launch $launch cells $cells cell_delay $cell_delay \
    wire $wire worst_cell $worst_cell worst_net $worst_net skew $skew margin $margin \
    start_kind $start_kind end_kind [kind_of [get_property $path endpoint]] \
    output [$path is_output_delay] path_delay [$path is_path_delay]
}

# What limits the path, as one phrase. The shares follow the order in which a
# designer would look: a port budget, a macro access, skew, one long net, wire
# as a whole, one slow cell, and otherwise the depth of the logic. Skew of
# more than 20 ps against a setup path is named as well.
proc limit {terms} {
  dict with terms {}
  set words {}
  if {$start_kind eq "port"} { lappend words "input budget" }
  if {$output} { lappend words [format "output budget %.0f ps" $margin] }
  if {$path_delay} { lappend words [format "max delay, %.0f ps of data" $data] }

  if {$::delay eq "min"} {
    if {$skew ne "" && $skew < 0 && -$skew >= $margin} {
      lappend words [format "clock skew %.1f ps" $skew]
    } elseif {$margin >= 15.0} {
      lappend words [format "hold time %.1f ps" $margin]
    } else {
      lappend words [format "short data path, %d cells" $cells]
    }
    return [join $words ", "]
  }

  lassign $worst_cell cell_step cell_name
  lassign $worst_net net_step net_name
  if {$start_kind eq "macro" && $cell_step > 0.3 * $data} {
    lappend words [format "macro access %.0f ps" $cell_step]
  } elseif {$skew ne "" && $skew < -40.0} {
    lappend words [format "clock skew %.1f ps" $skew]
  } elseif {$net_step > 0.2 * $data} {
    lappend words [format "net %s %.0f ps" $net_name $net_step]
  } elseif {$wire > 0.3 * $data} {
    lappend words [format "wire %.0f ps of %.0f" $wire $data]
  } elseif {$cell_step > 0.25 * $data} {
    lappend words [format "cell %s %.0f ps" $cell_name $cell_step]
  } else {
    lappend words [format "logic depth %d cells" $cells]
  }
  if {$skew ne "" && $skew < -20.0 && ![string match "clock skew*" [lindex $words end]]} {
    lappend words [format "clock skew %.1f ps" $skew]
  }
  return [join $words ", "]
}

# ----------------------------------------------------------------------------
# Paths of every endpoint
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]

set members {}
set unknown {}
set worst_ten {}
foreach class [dict keys $classes] { dict set members $class {} }
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set class [classify $start $end]
  if {$class eq "unknown"} {
    lappend unknown "[get_full_name $start] -> [get_full_name $end]"
    continue
  }
  if {[llength $worst_ten] < 10} { lappend worst_ten $class }
  if {$class ne "read"} { dict lappend members $class $path }
}

# A read endpoint often has a worse path from a select register, so the read
# class takes the worst path from the macro outputs to each endpoint instead.
set macro_outputs {}
foreach inst [get_cells *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macro_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
}
if {[llength $macro_outputs]} {
  dict set members read [find_timing_paths -from $macro_outputs -path_delay $delay \
                           -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set title [dict get {setup "Setup" hold "Hold"} $check]
set lines {}
set failures 0
lappend lines [string repeat = 78]
lappend lines "$title, mode $mode, corner $corner"
lappend lines [string repeat = 78]
lappend lines "database   $::env(INPUT_DB)"
lappend lines "parasitics $::env(INPUT_SPEF)"
lappend lines "endpoints  [llength $paths], worst slack [format %+.1f [expr {[get_property [lindex $paths 0] slack]}]] ps"
set counts {}
foreach class $worst_ten { dict incr counts $class }
lappend lines "ten worst endpoints by class: [join [lmap {class count} $counts {format "%s %d" $class $count}] {, }]"
lappend lines "times in ps; one path for each end register bus, up to $per_class for each class"
lappend lines "data: from the launching clock pin or input pin; skew: capture less launch clock, with pessimism removed, as it adds to the slack"

foreach {class heading} $classes {
  set list [dict get $members $class]
  lappend lines ""
  lappend lines "$heading ($class): [llength $list] endpoints"
  if {[llength $list] == 0} {
    if {$class in $required_classes} {
      lappend lines "FAIL $class has no endpoint"
      incr failures
    }
    continue
  }
  lappend lines [format "%-8s %8s %7s %5s %7s %7s %6s  %-44s %s" \
    class slack data cells wire skew check limit "start -> end"]
  set seen {}
  foreach path $list {
    set end [short_name [get_property $path endpoint]]
    if {[dict exists $seen [bus_of $end]]} continue
    dict set seen [bus_of $end] 1
    set terms [terms $path]
    set skew [dict get $terms skew]
    lappend lines [format "%-8s %+8.1f %7.1f %5d %7.1f %7s %6.1f  %-44s %s -> %s" \
      $class [get_property $path slack] [dict get $terms data] [dict get $terms cells] \
      [dict get $terms wire] [expr {$skew eq "" ? "-" : [format %+.1f $skew]}] [dict get $terms margin] \
      [limit $terms] [short_name [get_property $path startpoint]] $end]
    if {[dict size $seen] == $per_class} break
  }
}

if {[llength $unknown]} {
  lappend lines ""
  foreach pair [lrange $unknown 0 9] { lappend lines "FAIL unclassified $pair" }
  incr failures [llength $unknown]
}

lappend lines ""
lappend lines [expr {$failures ? "FAIL $failures problems in $check $mode $corner" \
                                : "PASS $check $mode $corner: [llength $paths] endpoints classified"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} { exit 1 }
