# Bank pairs in one row, schedule tables at the north-west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

proc find_macro { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# bank pairs
#
# Each pair is a mirrored macro (pins east) and an unmirrored one (pins west) around a pin
# channel, and the pairs abut back to back. The row sits below the middle, because the
# north band takes the write side, the frame state and the queue, and the south band only
# the read side.
set channel $::env(FLOOR_PIN_CHANNEL)
set bank_x [expr { $core_lx + $::env(FLOOR_BANK_OFFSET) }]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set y [expr { $core_ly + round($::env(FLOOR_SOUTH_BAND) / $row_height) * $row_height }]

for { set bank 0 } { $bank < 4 } { incr bank } {
  set lo [find_macro fakeram_256x128 "*bank${bank}_lo*"]
  set hi [find_macro fakeram_256x128 "*bank${bank}_hi*"]
  set width [expr { [[$lo getMaster] getWidth] / double($dbu) }]

  set pair_x [expr { $bank_x + $bank * (2 * $width + $channel) }]

  place_macro -macro_name [$lo getName] -location [list $pair_x $y] -orientation MY
  place_macro -macro_name [$hi getName] -location [list [expr { $pair_x + $width + $channel }] $y] \
    -orientation R0
}

set last_x [expr { [[$hi getBBox] xMax] / double($dbu) }]
if { $last_x > $core_ux - 5.0 } {
  utl::error FLW 911 "Bank 3 ends at $last_x um, too close to the east edge at $core_ux um."
}

# schedule tables
#
# Stacked flush with the north edge above bank 0, pins east toward the slot check. Flush
# placement leaves no short rows above them.

# place_macro rounds up onto the M4 tracks, so each table is asked one track lower to stay
# inside the core.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr { [lindex [$m4_grid getGridPatternY 0] 2] / double($dbu) }]
set table_y $core_uy
foreach name {*table0* *table1*} {
  set table [find_macro fakeram7_64x28 $name]
  set table_y [expr { $table_y - [[$table getMaster] getHeight] / double($dbu) }]
  place_macro -macro_name [$table getName] -location [list $bank_x [expr { $table_y - $m4_pitch }]] \
    -orientation MY
  set table_y [expr { [[$table getBBox] yMin] / double($dbu) }]
}
