# ============================================================================
# standalone_sdc.tcl : port budgets of one mode and corner as numbers
# ============================================================================

set top      $::env(DESIGN_TOP)
set mode_sdc $::env(MODE_SDC)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set output   $::env(OUTPUT_SDC)

# ----------------------------------------------------------------------------
# Corner, libraries and the final layout
# ----------------------------------------------------------------------------

# One corner a session, as the sign-off reads the constraints.
set corner_libs [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]
foreach lib $::env($corner_libs) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS)   { read_liberty $lib }

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(INPUT_DEF)
read_spef $::env(INPUT_SPEF)

# ----------------------------------------------------------------------------
# Constraints as signed off
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port budgets resolved
# ----------------------------------------------------------------------------

set handle [open $mode_sdc]
set lines  [split [string trimright [read $handle] \n] \n]
close $handle

# The source banner is replaced by one for the written file.
set body_start 0
while {$body_start < [llength $lines] && [string match "#*" [lindex $lines $body_start]]} { incr body_start }
set body [lrange $lines $body_start end]

set clock [lindex [regexp -inline {at_mean_arrival\s+(\w+)} [join $body \n]] 1]
if {$clock eq ""} { error "standalone_sdc: $mode_sdc takes no budget from the mean clock arrival" }

# The helper is asked again for its register, on the same layout and corner
# as when the constraints were read. A different pick would show in the
# comparison of the read-back with the flow's port slacks.
set mean  [mean_clock_arrival $clock]
set words [at_mean_arrival $clock]
if {$mean <= 0 || [lindex $words end-1] ne "-reference_pin"} {
  error "standalone_sdc: no reference register found at the $corner corner"
}
set reference      [lindex $words end]
set reference_name [get_full_name $reference]

# The helper picks only registers that the rising edge reaches uninverted,
# so the rise at the pin is that edge's arrival.
set early [get_property $reference arrival_min_rise]
set late  [get_property $reference arrival_max_rise]
if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
  error "standalone_sdc: no clock arrival read at $reference_name: $early $late"
}

# Late arrival for -max and early for -min, as the timer takes them from the
# reference pin. Rounding to 0.1 ps goes up for -max and down for -min, so
# that the written delays never give more slack than the reference does.
# Releases 1.0 and 1.1 were handed off with every delay counted from the
# mean arrival (SDC_REFERENCE = mean), and are rebuilt that way.
set by_mean [expr {[info exists ::env(SDC_REFERENCE)] && $::env(SDC_REFERENCE) eq "mean"}]

proc resolved_delay {direction side budget early late} {
  if {$::by_mean} {
    return [format %.1f [expr {$direction eq "input" ? $budget + $::mean : $budget - $::mean}]]
  }
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay   [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
  set tenths  [expr {$side eq "max" ? ceil($delay * 10) : floor($delay * 10)}]
  return [format %.1f [expr {$tenths / 10.0}]]
}

if {[info exists ::env(FLOW_SLACK)]} {
  source [file join [file dirname [info script]] port_slack.tcl]
  set rows [write_port_slack $::env(FLOW_SLACK)]
  puts "standalone_sdc: flow slack of $rows ports written to $::env(FLOW_SLACK)"
}

# Every line is copied except the helper and the delays that refer to it. A
# line that still names the helper stops the script, so that no budget is
# left behind in a form that the chip's timer cannot read.
set anchor   ""
set resolved {}
set count    0
foreach line $body {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> anchor]} continue
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> name]} {
    lappend resolved $line "set_propagated_clock \[get_clocks $name\]"
    continue
  }
  set pattern "^(\\s*set_(input|output)_delay)\\s+\\{\\*\\}\\\$$anchor\\s+-(min|max)\\s+(\\S+)\\s+(.*)\$"
  if {$anchor ne "" && [regexp $pattern $line -> command direction side budget objects]} {
    set delay [resolved_delay $direction $side $budget $early $late]
    lappend resolved [format "%s -clock %s -%s %s %s" $command $clock $side $delay $objects]
    incr count
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line] || \
      ($anchor ne "" && [string first "\$$anchor" $line] >= 0)} {
    error "standalone_sdc: line not resolved: $line"
  }
  lappend resolved $line
}
if {$count == 0} { error "standalone_sdc: no port delay found in $mode_sdc" }

# Blank lines left by the helper's lines are joined.
regsub -all {\n{3,}} [string trim [join $resolved \n]] "\n\n" resolved

set name [file tail $output]
set rule [string repeat = 76]
set handle [open $output w]
puts $handle "# $rule"
puts $handle "# $name : mode $mode at the $corner corner, standalone"
puts $handle "# $rule"
puts $handle "# Generated by scripts/standalone_sdc.tcl from $mode_sdc."
if {$by_mean} {
  puts $handle "# Port delays count from the $clock port, with the clock propagated. Each"
  puts $handle "# is the budget plus (input) or minus (output) the mean clock arrival at"
  puts $handle [format "# the block's registers, %.1f ps at this corner. Units are ps and fF." $mean]
} else {
  puts $handle "# Port delays count from the $clock port, with the clock propagated. The"
  puts $handle "# reference is the clock pin of $reference_name,"
  puts $handle "# the register nearest the mean clock arrival at"
  puts $handle [format "# the block's registers, %.1f ps at this corner. Its early arrival of" $mean]
  puts $handle [format "# %.2f ps sets every -min delay and its late arrival of %.2f ps" $early $late]
  puts $handle "# every -max delay, rounded to the pessimistic side. An input delay is"
  puts $handle "# the budget plus the arrival and an output delay the budget minus it."
  puts $handle "# Units are ps and fF."
}
puts $handle ""
puts $handle $resolved
close $handle
puts [format "standalone_sdc: %s reference %s early %.2f ps late %.2f ps (mean %.1f ps), %d port delays resolved" \
  $name $reference_name $early $late $mean $count]
