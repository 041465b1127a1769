# ============================================================================
# handoff_tables.tcl : pin order and macro placement tables
# ============================================================================

set top      $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

set title "written by scripts/handoff_tables.tcl from [file tail $::env(INPUT_DB)]"

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# A pin belongs to the die edge that its shape touches. Pins are numbered
# along each edge from the south end (west, east) or the west end (south,
# north).
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { error "handoff_tables: $name has [llength $bpins] pin shapes" }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} { error "handoff_tables: $name has [llength $boxes] boxes" }
  set box [lindex $boxes 0]

  set edge ""
  if {[$box xMin] <= [$die xMin]} { set edge west }
  if {[$box xMax] >= [$die xMax]} { set edge east }
  if {[$box yMin] <= [$die yMin]} { set edge south }
  if {[$box yMax] >= [$die yMax]} { set edge north }
  if {$edge eq ""} { error "handoff_tables: $name touches no edge of the die" }

  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}
if {[llength $rows] == 0} { error "handoff_tables: no signal pin found" }

set handle [open $view_dir/${top}_pins.csv w]
puts $handle "# Pins of $top, $title"
puts $handle "pin,direction,layer,edge,order,x_um,y_um"
foreach edge {west south east north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $handle [join [list $name $direction $layer $edge [incr order] [um $x] [um $y]] ,]
  }
  puts "handoff_tables: $edge edge, $order pins"
}
close $handle

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The placement names of the specification: C capture, R and D factor banks,
# H weight history.
set placement_names {
  {^u_capture_buffer\.g_bank\[(\d+)\]}  C
  {^u_factor_store\.g_rbank\[(\d+)\]}   R
  {^u_factor_store\.g_dbank\[(\d+)\]}   D
  {^u_weight_history\.g_bank\[(\d+)\]}  H
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set short ""
  foreach {pattern letter} $placement_names {
    if {[regexp $pattern $name -> index]} { set short $letter$index }
  }
  if {$short eq ""} { error "handoff_tables: macro $name has no placement name" }
  set box [$inst getBBox]
  lappend macros [list $short $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getPlacementStatus]]
}
if {[llength $macros] == 0} { error "handoff_tables: no macro found" }

set handle [open $view_dir/${top}_macros.csv w]
puts $handle "# Macros of $top, $title"
puts $handle "name,instance,master,x_um,y_um,x_max_um,y_max_um,orientation,status"
foreach row [lsort -dictionary -index 0 $macros] { puts $handle [join $row ,] }
close $handle
puts "handoff_tables: [llength $macros] macros"
