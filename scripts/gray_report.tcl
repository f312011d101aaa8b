# Gray pointer buses of haddock_obr, delay and spread per bus at one corner
source [file join [file dirname [info script]] sta_corner.tcl]

set delay_limit 600
set spread_limit 150
set report_file [file join $caller_dir [setting CHECK_REPORT $project/build/checks/gray_report_$corner.rpt]]
set lanes [setting CHECK_LANES {0 1 2 3}]
set depth [setting CHECK_EB_DEPTH 16]

# Each pointer counts through 2 x depth Gray codes.
set bus_width [expr { int(ceil(log(2 * $depth) / log(2) - 1e-9)) }]

# The datapath delay starts at the launching flop's clock pin, so the clock
# slew there matters but the latency does not. Without a tree the clocks stay
# ideal, with zero slew.
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
} else {
  unset_clock_latency [all_clocks]
}
set picoseconds [expr { [sta::unit_scale time] / 1e-12 }]

proc arrival { pin edges } {
  global picoseconds
  set values {}
  foreach edge $edges {
    lappend values [expr { [get_property $pin arrival_$edge] * $picoseconds }]
  }
  return $values
}

# An ideal clock launches at its rising edge. The pin's own arrival would be
# that of the untimed clock net.
proc launch_arrival { clock_pin edge } {
  global clock_tree_built
  if { $clock_tree_built } {
    return [arrival $clock_pin $edge]
  }
  return [expr { [lindex [[get_property $clock_pin clocks] waveform] 0] * 1e12 }]
}

# buses
set lines {}
set details {}
set misses 0
set bit_count 0
foreach lane $lanes {
  foreach direction {write read} {
    set bus "lane$lane $direction"
    set problems {}
    set late_delays {}
    set early_delays {}
    set bits {}
    set captures [get_cells -quiet u_lane$lane.u_${direction}_sync.stage1*]
    if { [llength $captures] != $bus_width } {
      lappend problems "[llength $captures] synchronizer flops for $bus_width bits"
    }

    foreach capture $captures {
      set name [get_full_name $capture]
      if { ![regexp {stage1\[([0-9]+)\]} $name -> bit] } {
        lappend problems "no bit index in $name"
        continue
      }
      set data_pin [get_pins -of_objects $capture -filter "lib_pin_name == D"]
      if { [llength $data_pin] != 1 } {
        lappend problems "bit $bit has no D pin"
        continue
      }
      set starts [get_fanin -to $data_pin -startpoints_only -flat]
      if { [llength $starts] != 1 } {
        lappend problems "bit $bit has [llength $starts] launch points"
        continue
      }
      set launch_clock_pin [lindex $starts 0]
      set launch [get_full_name [get_cells -of_objects $launch_clock_pin]]
      if { ![get_property $launch_clock_pin is_register_clock]
           || ![string match "u_lane$lane.${direction}_code\\\[$bit\\\]*" $launch] } {
        lappend problems "bit $bit starts at [get_full_name $launch_clock_pin]"
        continue
      }

      # A bit's early delay is the earlier of its rising and falling data
      # edges, and its late delay the later.
      set late [expr { [tcl::mathfunc::max {*}[arrival $data_pin {max_rise max_fall}]] - [launch_arrival $launch_clock_pin max_rise] }]
      set early [expr { [tcl::mathfunc::min {*}[arrival $data_pin {min_rise min_fall}]] - [launch_arrival $launch_clock_pin min_rise] }]
      if { [string match *inf* "$late $early"] || [string match *nan* "$late $early"] } {
        lappend problems "bit $bit has no arrival"
        continue
      }
      lappend late_delays $late
      lappend early_delays $early
      incr bit_count
      lappend bits [list $bit $launch $name $late $early]
    }

    # A bit's share of the spread is its late delay less the bus's earliest
    # early delay, so the largest share is the bus's spread.
    if { [llength $early_delays] > 0 } {
      set earliest [tcl::mathfunc::min {*}$early_delays]
      foreach row $bits {
        lassign $row bit launch name late early
        set share [expr { $late - $earliest }]
        set bit_result [expr { $late <= $delay_limit && $share <= $spread_limit ? "pass" : "FAIL" }]
        lappend details [format "%-12s %3d  %-36s %-40s %8.1f %8.1f %8.1f  %s" $bus $bit $launch $name $late $early $share $bit_result]
      }
    }

    set worst -
    set spread -
    if { [llength $late_delays] > 0 } {
      set worst [tcl::mathfunc::max {*}$late_delays]
      set spread [expr { $worst - [tcl::mathfunc::min {*}$early_delays] }]
      if { $worst > $delay_limit } {
        lappend problems "delay over $delay_limit ps"
      }
      if { $spread > $spread_limit } {
        lappend problems "spread over $spread_limit ps"
      }
      set worst [format %.1f $worst]
      set spread [format %.1f $spread]
    }
    set result [expr { [llength $problems] == 0 ? "pass" : "FAIL" }]
    if { $result != "pass" } {
      incr misses
    }
    lappend lines [format "%-12s %4d %10s %10s  %s%s" $bus [llength $late_delays] $worst $spread $result \
      [expr { [llength $problems] ? " ([join $problems {, }])" : "" }]]
  }
}

# report
set header [list \
  "Gray pointer buses at the $corner corner, [expr { $clock_tree_built ? {propagated} : {ideal} }] clocks" \
  "Limits: delay $delay_limit ps on every bit, spread $spread_limit ps within a bus" \
  "Delay runs from the launching flop's clock pin to the first synchronizer stage's D pin." \
  "Spread is the latest bit's late delay less the earliest bit's early delay." \
  "" \
  [format "%-12s %4s %10s %10s  %s" Bus Bits "Worst ps" "Spread ps" Result]]
if { $misses == 0 && $bit_count == [llength $lanes] * 2 * $bus_width } {
  set verdict "GRAY_REPORT PASS: [expr { [llength $lanes] * 2 }] buses, $bit_count bits, $corner corner"
} else {
  set verdict "GRAY_REPORT FAIL: $misses of [expr { [llength $lanes] * 2 }] buses missed, $corner corner"
}

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $header \n]
puts $stream [join $lines \n]
puts $stream ""
puts $stream "Per bit: the share of the spread is the bit's late delay less the earliest early delay of its bus."
puts $stream [format "%-12s %3s  %-36s %-40s %8s %8s %8s  %s" Bus Bit Launch Capture "Late ps" "Early ps" "Share ps" Result]
puts $stream [join $details \n]
puts $stream ""
puts $stream $verdict
close $stream

puts [join $header \n]
puts [join $lines \n]
puts $verdict
puts "Report: $report_file"
if { [string match "*PASS*" $verdict] } {
  exit 0
}
exit 1
