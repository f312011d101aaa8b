# The frozen design with the ECO nets' new wires, filled
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# DEF has no LOCKED status, so the edited database gives it back.
set edited [odb::dbDatabase_create]
odb::read_db $edited $::env(ECO_EDITED)
foreach inst [[[$edited getChip] getBlock] getInsts] {
  [$block findInst [$inst getName]] setPlacementStatus [$inst getPlacementStatus]
}
odb::dbDatabase_destroy $edited

# every net with two pins or more has wire
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
    continue
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::warn FLW 971 "Net [$net getName] has no wire."
    incr open_nets
  }
}
if { $open_nets > 0 } {
  utl::error FLW 972 "$open_nets nets have no wire after the ECO's routing."
}

# fill
# DEF carries no global connection rules, so the grid's are set again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(ECO_OUT)
