# Die and core outline, sized before initialize_floorplan reads them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# macro and cell area
set macro_area 0.0
set netlist_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set netlist_cell_area [expr { $netlist_cell_area + $area }]
  }
}

# FLOOR_CELL_AREA is the standard-cell area of the first full synthesis, so the outline stays
# fixed while the netlist moves. Cells and macros fill FLOOR_UTILIZATION of the core. For
# example 8,830 um2 of cells and 11,411 um2 of macros at 54% and 1.5:1 give 237.1 x 158.1 um.
set cell_area $::env(FLOOR_CELL_AREA)
set core_area [expr { ($cell_area + $macro_area) / ($::env(FLOOR_UTILIZATION) / 100.0) }]
set rows [expr { round(sqrt($core_area / $::env(FLOOR_ASPECT)) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set sites [expr { round($core_area / $core_height / $site_width) }]
set core_width [expr { $sites * $site_width }]

set margin $::env(FLOOR_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Floorplan: core %.3f x %.3f um, %d rows, macros %.0f um2" \
  $core_width $core_height $rows $macro_area]
# scan flops replace the plain ones after this step, so the netlist is smaller than the figure
puts [format "Floorplan: cell area %.0f um2 in the netlist before scan, %.0f um2 planned with scan" \
  $netlist_cell_area $cell_area]
