# ============================================================================
# utilization.tcl : cell and macro area over the core
# ============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {box} {
  expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

# Fill and decap cells are left out, taps are counted, as the utilization of
# the specification is cells, taps and macros over the core.
set kinds {logic tap fill macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind logic
  }
  if {![$inst isPlaced]} { incr unplaced }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core [area_of [$block getCoreArea]]
set die  [area_of [$block getDieArea]]
set used [expr {$area(logic) + $area(tap) + $area(macro)}]
set utilization [expr {100.0 * $used / $core}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "database $::env(INPUT_DB)"
lappend lines [format "%-28s %9s %12s" item count "area um2"]
lappend lines [format "%-28s %9d %12.1f" "standard cells" $count(logic) $area(logic)]
lappend lines [format "%-28s %9d %12.1f" "taps" $count(tap) $area(tap)]
lappend lines [format "%-28s %9d %12.1f" "macros" $count(macro) $area(macro)]
lappend lines [format "%-28s %9s %12.1f" "cells, taps and macros" "" $used]
lappend lines [format "%-28s %9d %12.1f" "fill and decap (not counted)" $count(fill) $area(fill)]
lappend lines [format "%-28s %9s %12.1f" "core" "" $core]
lappend lines [format "%-28s %9s %12.1f" "die" "" $die]
lappend lines [format "%-28s %9s %11.2f%%" "utilization of the core" "" $utilization]

set failures 0
if {$count(logic) == 0 || $count(macro) == 0 || $core <= 0.0} {
  lappend lines "FAIL no standard cells, macros or core area in the database"
  incr failures
}
if {$unplaced} {
  lappend lines "FAIL $unplaced instances are not placed"
  incr failures
}
if {$utilization > $::env(UTILIZATION_MAX)} {
  lappend lines [format "FAIL utilization %.2f%% is above %s%%" $utilization $::env(UTILIZATION_MAX)]
  incr failures
}
if {!$failures} {
  lappend lines [format "PASS utilization %.2f%% (at most %s%%)" $utilization $::env(UTILIZATION_MAX)]
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} { exit 1 }
