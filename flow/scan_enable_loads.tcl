# scan_en in shift, held at its loads but not at the clock gates

# An ASAP7 clock gate whose SE is held at 1 passes only the falling clock edge
# in OpenSTA, because its conditional arc then replaces the plain one, so every
# register behind a gate would lose its clock. We hold scan_en at 1 on every
# load of its buffer tree but the clock gates, which are open in shift anyway.
# The flow's own shift timing and the timing models both read it.
set scan_enable_loads {}
set scan_enable_gates 0
set scan_enable_nets [get_nets scan_en]
while { [llength $scan_enable_nets] } {
  set next_nets {}
  foreach pin [get_pins -quiet -of_objects $scan_enable_nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match BUF* $master] } {
      lappend next_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    } elseif { [string match ICG* $master] } {
      incr scan_enable_gates
    } else {
      lappend scan_enable_loads $pin
    }
  }
  set scan_enable_nets $next_nets
}
if { $scan_enable_gates == 0 || [llength $scan_enable_loads] == 0 } {
  error "scan_en tree: $scan_enable_gates clock gates and [llength $scan_enable_loads] other loads"
}
set_case_analysis 1 $scan_enable_loads
