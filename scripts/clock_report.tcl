# Clock insertion and skew of haddock_obr at one corner
source [file join [file dirname [info script]] sta_corner.tcl]

set insertion_limit 350
set skew_limit 80
set match_limit 80
set report_file [file join $caller_dir [setting CHECK_REPORT $project/build/checks/clock_report_$corner.rpt]]
set clock_names [setting CHECK_CLOCKS {core_clk cfg_clk rxclk0 rxclk1 rxclk2 rxclk3}]

# cfg_clk only has to match core_clk. Every other clock has the cap.
set capped [lsearch -all -inline -not $clock_names cfg_clk]

set_propagated_clock [all_clocks]
set picoseconds [expr { [sta::unit_scale time] / 1e-12 }]

# sinks
# The sinks are the clock pins of every flop and macro, those behind clock
# gates included. The gates themselves are not sinks.
set arrivals {}
set latest {}
set earliest {}
set unclocked 0
set unreached {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set insertion [expr { ([get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]) * $picoseconds }]
    if { [string match -nocase *inf* $insertion] || [string match -nocase *nan* $insertion] } {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict lappend arrivals $name $insertion
    if { ![dict exists $latest $name] || $insertion > [lindex [dict get $latest $name] 0] } {
      dict set latest $name [list $insertion [get_full_name $pin]]
    }
    if { ![dict exists $earliest $name] || $insertion < [lindex [dict get $earliest $name] 0] } {
      dict set earliest $name [list $insertion [get_full_name $pin]]
    }
  }
}

# domains
set lines {}
set misses {}
set means {}
foreach name $clock_names {
  if { ![dict exists $arrivals $name] } {
    lappend lines [format "%-9s %6d %8s %8s %8s %8s  FAIL (no sinks)" $name 0 - - - -]
    lappend misses "$name has no sinks"
    continue
  }
  set values [dict get $arrivals $name]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set skew [expr { $high - $low }]
  dict set means $name $mean
  set problems {}
  if { $name in $capped && $high > $insertion_limit } {
    lappend problems "insertion over $insertion_limit ps"
  }
  if { $skew > $skew_limit } {
    lappend problems "skew over $skew_limit ps"
  }
  set result [expr { [llength $problems] ? "FAIL ([join $problems {, }])" : "pass" }]
  if { [llength $problems] } {
    lappend misses "$name [join $problems {, }]"
  }
  lappend lines [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $name [llength $values] $low $mean $high $skew $result]
}

# cfg_clk against core_clk
if { [dict exists $means cfg_clk] && [dict exists $means core_clk] } {
  set difference [expr { [dict get $means cfg_clk] - [dict get $means core_clk] }]
  set result [expr { abs($difference) <= $match_limit ? "pass" : "FAIL" }]
  if { $result != "pass" } {
    lappend misses "cfg_clk mean is [format %.1f $difference] ps from core_clk's"
  }
  set match_line [format "Mean insertion of cfg_clk less that of core_clk: %.1f ps, %s" $difference $result]
} else {
  set match_line "Mean insertion of cfg_clk against core_clk: not measured, FAIL"
  lappend misses "no cfg_clk or core_clk"
}

if { [llength $unreached] > 0 } {
  lappend misses "[llength $unreached] sinks without an arrival, first [lindex $unreached 0]"
}

set extremes {}
foreach name $clock_names {
  if { [dict exists $latest $name] } {
    lappend extremes [format "%-9s latest %7.1f ps %s" $name {*}[dict get $latest $name]]
    lappend extremes [format "%-9s earliest %5.1f ps %s" $name {*}[dict get $earliest $name]]
  }
}

# report
set header [list \
  "Clock insertion at the $corner corner, clock tree [expr { $clock_tree_built ? {built} : {not built, so each clock is one unbuffered net} }]" \
  "Limits: insertion $insertion_limit ps ([join $capped {, }]), skew $skew_limit ps in every domain, cfg_clk mean within $match_limit ps of core_clk's" \
  "Insertion runs from the clock port to each flop and macro clock pin, at the late rising edge." \
  "" \
  [format "%-9s %6s %8s %8s %8s %8s  %s" Clock Sinks "Min ps" "Mean ps" "Max ps" "Skew ps" Result]]
set notes {}
if { $unclocked > 0 } {
  lappend notes "Note: $unclocked register clock pins have no clock and are left out."
}
if { [llength $misses] == 0 } {
  set verdict "CLOCK_REPORT PASS: [llength $clock_names] clocks, $corner corner"
} else {
  set verdict "CLOCK_REPORT FAIL: [join $misses {; }], $corner corner"
}

set summary [concat $header $lines [list "" $match_line] $notes]

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $summary \n]
puts $stream ""
puts $stream [join $extremes \n]
puts $stream ""
puts $stream $verdict
close $stream

puts [join $summary \n]
puts $verdict
puts "Report: $report_file"
if { [llength $misses] == 0 } {
  exit 0
}
exit 1
