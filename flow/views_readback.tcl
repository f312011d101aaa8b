# Timing model read back into OpenSTA, placed alone in a wrapper
read_liberty $::env(VIEWS_LIB)
set cell [get_lib_cells */haddock_obr]
if { [llength $cell] != 1 } {
  error "no cell haddock_obr in $::env(VIEWS_LIB)"
}

# Wrapper
# Every pin of the model becomes a port of the same name and width.
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set width 0
  if { [regexp {^(.+)\[([0-9]+)\]$} $name -> name bit] } {
    set width [expr { $bit + 1 }]
  }
  if { ![dict exists $widths $name] || [dict get $widths $name] < $width } {
    dict set widths $name $width
  }
  dict set directions $name [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr { $width > 0 ? "\[[expr { $width - 1 }]:0\] " : "" }]
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(VIEWS_OUT).v
set stream [open $wrapper w]
puts $stream "module haddock_obr_wrapper (\n[join $declarations ,\n]\n);\n  haddock_obr block (\n[join $connections ,\n]\n  );\nendmodule"
close $stream
read_verilog $wrapper
link_design haddock_obr_wrapper

# Clocks as the block's session had them, each at the pin with no latency
# outside, so that every arc counts as written.
source $::env(VIEWS_CLOCK_FILE)
set_propagated_clock [all_clocks]
set_load $::env(VIEWS_LOAD) [all_outputs]

source $::env(VIEWS_PROJECT)/flow/views_arcs.tcl
write_port_arcs $::env(VIEWS_CLOCKS) $::env(VIEWS_OUT)
