# scan_en in shift, held at its loads but not at the clock gates

# An ASAP7 clock gate whose SE is held at 1 passes only the falling clock edge
# in OpenSTA, because its conditional arc then replaces the plain one, so every
# register behind a gate would lose its clock. We hold scan_en at 1 on every
# load of its buffer tree but the clock gates, which are open in shift anyway.
# The flow's own shift timing and the timing models both read it. A session
# that goes back to the functional constraints must unset these loads itself,
# because read_sdc adds to the constraints that it finds.
proc ::obr_scan_enable_loads {} {
  set loads {}
  set gates 0
  set nets [get_nets scan_en]
  while { [llength $nets] } {
    set next_nets {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { [string match BUF* $master] } {
        lappend next_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif { [string match ICG* $master] } {
        incr gates
      } else {
        lappend loads $pin
      }
    }
    set nets $next_nets
  }
  if { $gates == 0 || [llength $loads] == 0 } {
    error "scan_en tree: $gates clock gates and [llength $loads] other loads"
  }
  return $loads
}

set_case_analysis 1 [obr_scan_enable_loads]
