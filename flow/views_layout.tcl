# Abstract, netlists and port list of the routed block
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set work $::env(VIEWS_WORK)
set views $::env(VIEWS_DIR)

# Clock ports
# The database keeps the clock ports as plain signals, and the abstract would
# say USE SIGNAL for them.
foreach clock $::env(VIEWS_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if { $bterm == "NULL" } {
    error "no port $clock"
  }
  $bterm setSigType CLOCK
}

write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# Netlists
set physical {}
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    dict incr physical [$master getName]
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] } {
    dict set flavors $flavor 1
  }
}
write_verilog $views/haddock_obr_physical.v
write_verilog -remove_cells [dict keys $physical] $views/haddock_obr.v

# Block facts for the read-back
set units [$block getDefUnits]
set die [$block getDieArea]
set stream [open $work/block.tsv w]
puts $stream [format "die\t%.4f\t%.4f\t%.4f\t%.4f" \
  [expr { [$die xMin] / double($units) }] [expr { [$die yMin] / double($units) }] \
  [expr { [$die xMax] / double($units) }] [expr { [$die yMax] / double($units) }]]
puts $stream "instances\t[llength [$block getInsts]]"
puts $stream "physical\t[tcl::mathop::+ 0 {*}[dict values $physical]]"
puts $stream "flavors\t[dict keys $flavors]"
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  puts $stream "port\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]\t[join [dict keys $layers] ,]"
}
close $stream
