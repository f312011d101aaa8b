# Signal pins from the pin plan, fixed before the first global placement

# The top integrates release 1.0's abstract, so every signal pin takes the
# exact rectangle that the plan copied from it. The pins are FIRM, which
# place_pins and the placers leave alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set plan_file $::env(PIN_PLAN)

set stream [open $plan_file r]
set planned {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^# die (\d+) (\d+) (\d+) (\d+), (\d+) units per um$} $line -> x_min y_min x_max y_max units] } {
    set outline [list $x_min $y_min $x_max $y_max]
    if { $outline != [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] || $units != [$block getDbUnitsPerMicron] } {
      utl::error FLW 904 "The plan's die is $outline at $units units per um, the floorplan's\
        [$die xMin] [$die yMin] [$die xMax] [$die yMax] at [$block getDbUnitsPerMicron]."
    }
    continue
  }
  if { [string match #* $line] || [string match name,* $line] } {
    continue
  }
  lassign [split $line ,] name direction edge layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getIoType] != $direction } {
    utl::error FLW 905 "The plan has $direction $name, which the design does not have."
  }
  set layer [$tech findLayer $layer_name]
  if { $layer == "NULL" } {
    utl::error FLW 905 "The plan puts $name on $layer_name, which the kit does not have."
  }

  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  dict set planned $name 1
}
close $stream
if { ![info exists outline] } {
  utl::error FLW 904 "$plan_file has no die line."
}

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { $missing != {} } {
  utl::error FLW 906 "[llength $missing] signal ports are not in the plan, such as [lindex $missing 0]."
}
utl::info FLW 907 "[dict size $planned] signal pins placed and fixed from [file tail $plan_file]."
