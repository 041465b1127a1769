# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold flavour. Both have only an
# inverted output, so the logic keeps its polarity and the chains invert.
# Scan enables, of the flops and of the clock gates, go to scan_en. The scan
# inputs stay open until the chains are stitched after global placement.

set db        [ord::get_db]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_net
  incr swapped
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  $enable disconnect
  $enable connect $scan_net
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr gates
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr left }
}
puts "scan_swap: $swapped flops swapped, $gates clock gates moved to scan_en, $left plain flops or latches left"
if {$left > 0} { error "scan_swap: $left flops or latches have no scan twin" }

global_connect
