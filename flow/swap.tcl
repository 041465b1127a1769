# ============================================================================
# swap.tcl : threshold-voltage swap on the routed database
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

# The three flavours of a cell share footprint and pins, so a swap moves no
# cell and changes no wire. Timing is read on the sign-off's extraction of
# the base layout, which stays valid because no net changes.
foreach corner {slow typical fast} { read_spef -corner $corner $::env(INPUT_SPEF) }

set setup_floor [expr {double($::env(SWAP_SETUP_FLOOR))}]
set hold_floor  [expr {double($::env(SWAP_HOLD_FLOOR))}]
set batch_size  $::env(SWAP_BATCH)

# ----------------------------------------------------------------------------
# Leakage and delay of each cell at the slow corner
# ----------------------------------------------------------------------------

set table [open $::env(VT_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] cell leakage delay
  set cell_leakage($cell) $leakage
  set cell_delay($cell)   $delay
}
close $table

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Clock buffers, inverters and gates stay as they are. A cell is part of the
# tree when it drives a clock net.
set tree_cells {}
set clock_nets {}
foreach net [$::block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
foreach inst [$::block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set tree_cells [$inst getName] 1
    }
  }
}

proc flavour_of {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} { return [list $base $flavour] }
  return {}
}

proc signal_pins {cell {data_only 0}} {
  global clock_nets
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ne "input" && $direction ne "output"} continue
    if {$data_only && $direction eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} continue
    }
    lappend pins $pin
  }
  return $pins
}

# The cell's own pins and the drivers of the nets that it loads, since its
# input capacitance changes with the flavour. A register's clock pin loads a
# leaf of the tree, so the data pins of every register on that leaf count.
proc timed_pins {cell} {
  global clock_nets
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend pins $pin
    } elseif {$direction eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      if {[dict exists $clock_nets [get_full_name $net]]} {
        foreach sink [get_pins -quiet -of_objects $net] {
          if {[get_property $sink direction] ne "input"} continue
          lappend pins {*}[signal_pins [get_cells -of_objects $sink] 1]
        }
        continue
      }
      lappend pins $pin
      foreach driver [get_pins -quiet -of_objects $net] {
        if {[get_property $driver direction] eq "output"} { lappend pins $driver }
      }
    }
  }
  return $pins
}

proc worst_slack {pins which} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$which]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Each candidate: cell, base name, current flavour, target flavours in order
set candidates {}
set tree_count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set parts [flavour_of $master]
  if {$parts eq ""} continue
  lassign $parts base flavour
  if {[dict exists $tree_cells $name] || [string match ICG* $base]} { incr tree_count; continue }
  if {$flavour eq "R"} continue
  if {![info exists cell_leakage(${base}_ASAP7_75t_R)]} continue
  set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
  lappend candidates [list $cell $name $base $flavour $targets]
}
puts "swap: [llength $candidates] candidates, $tree_count clock tree cells kept"

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------

set base_setup [sta::worst_slack_cmd max]
set base_hold  [sta::worst_slack_cmd min]
set base_slew  [sta::max_slew_violation_count]
set base_cap   [sta::max_capacitance_violation_count]
puts [format "swap: start setup %.2f ps hold %.2f ps, slew violations %d, load violations %d" \
        [expr {$base_setup * 1e12}] [expr {$base_hold * 1e12}] $base_slew $base_cap]

# ----------------------------------------------------------------------------
# Batches
# ----------------------------------------------------------------------------

# The block passes while its worst setup and hold slack stay at their floors
# (or at their start, where that is lower) and no slew or load violation is
# added.
proc block_ok {} {
  global setup_floor hold_floor base_setup base_hold base_slew base_cap
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [expr {$setup >= min($setup_floor, $base_setup * 1e12)
                && $hold >= min($hold_floor, $base_hold * 1e12)
                && [sta::max_slew_violation_count] <= $base_slew
                && [sta::max_capacitance_violation_count] <= $base_cap}]
}

# A swapped cell passes while every path through it, through the drivers of
# its inputs and, for a register, through the registers on its clock leaf
# stays at the setup floor, and its hold slack stays at the hold floor or at
# least where it was.
proc cell_ok {item} {
  global setup_floor hold_floor
  lassign $item score cell name base flavour target setup_before hold_before
  set pins  [timed_pins $cell]
  set setup [worst_slack $pins max]
  set hold  [worst_slack $pins min]
  return [expr {($setup >= $setup_floor || $setup >= $setup_before - 0.001)
                && ($hold >= $hold_floor || $hold >= $hold_before - 0.001)}]
}

proc swap_to {item flavour} {
  lassign $item score cell name base
  replace_cell $cell ${base}_ASAP7_75t_$flavour
}

# Leakage saved at the slow corner per ps of delay added, from the tables'
# middle entries
proc rank {base flavour target} {
  global cell_leakage cell_delay
  set from ${base}_ASAP7_75t_$flavour
  set to   ${base}_ASAP7_75t_$target
  set saved [expr {$cell_leakage($from) - $cell_leakage($to)}]
  set added [expr {max($cell_delay($to) - $cell_delay($from), 0.1)}]
  return [list $saved $added [expr {$saved / $added}]]
}

# Every swap of a candidate, best first. Hold buffers lead, since they need
# no speed. A cell whose first target fails is offered the next one.
set offers {}
foreach entry $candidates {
  lassign $entry cell name base flavour targets
  foreach target $targets {
    lassign [rank $base $flavour $target] saved added score
    if {[string match hold* $name]} { set score [expr {$score + 1e12}] }
    lappend offers [list $score $cell $name $base $flavour $target]
  }
}
set offers [lsort -real -decreasing -index 0 $offers]

# A batch is swapped and timed as a whole. When it fails, it is undone and
# its swaps are tried one at a time, each timed on its own.
set swapped {}
set batch_number 0
set tried 0
set position 0
while {$position < [llength $offers]} {
  set batch {}
  while {$position < [llength $offers] && [llength $batch] < $batch_size} {
    lassign [lindex $offers $position] score cell name base original target
    incr position
    lassign [flavour_of [get_property $cell ref_name]] base flavour
    if {$flavour eq "R" || $flavour eq $target} continue
    lassign [rank $base $flavour $target] saved added
    if {[worst_slack [signal_pins $cell] max] - $added * $::env(SWAP_ESTIMATE_SHARE) < $setup_floor} continue
    set pins [timed_pins $cell]
    set setup_before [worst_slack $pins max]
    lappend batch [list $score $cell $name $base $flavour $target $setup_before [worst_slack $pins min]]
  }
  if {[llength $batch] == 0} continue
  incr batch_number
  incr tried [llength $batch]

  foreach item $batch { swap_to $item [lindex $item 5] }
  set batch_ok [block_ok]
  foreach item $batch {
    if {!$batch_ok} break
    set batch_ok [cell_ok $item]
  }

  if {$batch_ok} {
    set kept [llength $batch]
  } else {
    foreach item $batch { swap_to $item [lindex $item 4] }
    set kept 0
    foreach item $batch {
      lassign $item score cell name base flavour target
      set pins [timed_pins $cell]
      set item [lreplace $item 6 7 [worst_slack $pins max] [worst_slack $pins min]]
      swap_to $item $target
      if {[cell_ok $item] && [block_ok]} {
        incr kept
      } else {
        swap_to $item $flavour
      }
    }
  }

  foreach item $batch {
    lassign $item score cell name base flavour target
    if {[get_property $cell ref_name] eq "${base}_ASAP7_75t_$target"} {
      set original [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $flavour}]
      dict set swapped $name [list $original $target]
    }
  }
  puts [format "swap: batch %d, %d tried, %d kept, %s, setup %.2f ps, hold %.2f ps" $batch_number \
          [llength $batch] $kept [expr {$batch_ok ? "whole" : "one by one"}] \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set final_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set final_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "swap: %d cells swapped in %d trials, setup %.2f ps, hold %.2f ps" \
        [dict size $swapped] $tried $final_setup $final_hold]

set report [open $stage_dir/swapped.tsv w]
puts $report "instance\tfrom\tto"
dict for {name change} $swapped { puts $report "$name\t[join $change \t]" }
close $report

if {$final_setup < $setup_floor} {
  puts "Error: setup slack $final_setup ps is below the floor of $setup_floor ps"
  exit 1
}
if {$final_hold < min($hold_floor, $base_hold * 1e12)} {
  puts "Error: hold slack $final_hold ps is below the floor of $hold_floor ps"
  exit 1
}

save_stage swap
report_stage swap
