# Haddock-OBR scan shift mode (ps, fF)

# Clocks
# All six clocks shift at 200 MHz from one tester edge.
foreach clock {core_clk cfg_clk rxclk0 rxclk1 rxclk2 rxclk3} {
  create_clock -name $clock -period 5000 [get_ports $clock]
}
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Both are held high for the whole of shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/haddock_obr_common.sdc

# Scan ports
# Each chain keeps to one clock domain, so each scan port is timed against the
# clock of the flop at its end of the chain. The trace passes the port buffer,
# the test_mode gate and any repair buffers, on the A input of each. Before the
# stitch a port reaches no flop and is timed against core_clk.
proc scan_port_clock { port } {
  set into [expr { [get_property $port direction] == "input" }]
  set net [[[sta::find_pin [get_full_name $port]] term] net]
  for { set step 0 } { $step < 20 && $net != "NULL" } { incr step } {
    if { $into } {
      set pin [lindex [get_pins -quiet -of_objects $net -filter "direction == input"] 0]
    } else {
      set pin [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    }
    if { $pin == "" } {
      break
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $cell/CLK]
    if { $clock_pin != "" } {
      set clocks [get_property $clock_pin clocks]
      return [expr { [llength $clocks] ? [get_full_name [lindex $clocks 0]] : "core_clk" }]
    }
    set next [get_pins -quiet [expr { $into ? "$cell/Y" : "$cell/A" }]]
    if { $next == "" } {
      break
    }
    set net [get_nets -of_objects $next]
  }
  return core_clk
}

set scan_outside {}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [scan_port_clock $port]
  if { ![dict exists $scan_outside $clock] } {
    dict set scan_outside $clock [at_mean_arrival $clock]
  }
  if { [get_property $port direction] == "input" } {
    set_input_delay {*}[dict get $scan_outside $clock] -max 2000 $port
    set_input_delay {*}[dict get $scan_outside $clock] -min 0 $port
  } else {
    set_output_delay {*}[dict get $scan_outside $clock] -max 2000 $port
    set_output_delay {*}[dict get $scan_outside $clock] -min 0 $port
  }
}
