# Stream output flops at the east edge, before global placement

# Every m_axis output leaves the block from its own flop, with at most
# buffers or inverters between them, and the output delay leaves the flop
# little more than the wire to the pin. Each flop starts beside its pin and
# is held there through global placement (FIRM). The detailed placement
# legalizes it with the rest (place_stream_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set held 0
foreach bterm [$block getBTerms] {
  if { ![string match m_axis_* [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  set flop NULL
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      set flop $inst
      break
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      break
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getNet]
  }
  if { $flop == "NULL" } {
    utl::error FLW 990 "[$bterm getName] is not driven by a flop through buffers or inverters."
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { [$core xMax] - [[$flop getMaster] getWidth] - 2 * $dbu }]
  $flop setLocation $x [expr { max([$core yMin], min($y, [$core yMax] - [[$flop getMaster] getHeight])) }]
  $flop setPlacementStatus FIRM
  incr held
}
utl::info FLW 991 "$held stream output flops held beside their pins."
