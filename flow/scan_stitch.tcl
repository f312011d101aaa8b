# Scan chains by location, stitched between global placement and repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if { $chain_count == 0 } {
  utl::error FLW 950 "The design has no scan_in ports."
}
if { [llength [[[$block findBTerm {scan_in[0]}] getNet] getITerms]] > 0 } {
  utl::error FLW 951 "scan_in\[0\] already has a load, so the chains are stitched already."
}

# clock domains
# A flop belongs to the clock port that its CLK pin traces back to, through
# buffers and clock gates. An inverter on the way would put a falling-edge flop
# into a rising-edge chain, which the chain order here does not handle.
proc clock_port { net } {
  global clock_of
  set start [$net getName]
  if { [info exists clock_of($start)] } {
    return $clock_of($start)
  }
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 952 "Clock net $start has no driver."
    }
    set master [[$driver getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [string match BUF* [$master getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      utl::error FLW 953 "Clock net $start passes [$master getName], which the stitch does not follow."
    }
  }
  set clock_of($start) [[lindex [$net getBTerms] 0] getName]
  return $clock_of($start)
}

set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] [list [$inst getName] $x $y]
}
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
if { [dict size $domains] > $chain_count } {
  utl::error FLW 954 "[dict size $domains] clock domains need more than $chain_count chains."
}

# chains per domain
# Every domain starts with one chain, and each further chain goes to the
# domain whose chains are longest. This keeps the longest chain, which sets the
# shift time, as short as the flop counts allow.
set shares [dict map {domain flops} $domains { expr 1 }]
for { set given [dict size $domains] } { $given < $chain_count } { incr given } {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr { ([llength $flops] + [dict get $shares $domain] - 1) / [dict get $shares $domain] }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# serpentine order
# Rows run east and west in turn, and columns north and south in turn.
proc serpentine { flops direction pitch } {
  lassign [expr { $direction == "rows" ? {2 1} : {1 2} }] across along
  set low [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop $across }]]
  set keyed {}
  foreach flop $flops {
    set stripe [expr { int(([lindex $flop $across] - $low) / $pitch) }]
    set position [lindex $flop $along]
    lappend keyed [list $stripe [expr { $stripe % 2 ? -$position : $position }] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc path_length { flops } {
  set length 0.0
  set previous [lindex $flops 0]
  foreach flop [lrange $flops 1 end] {
    set length [expr { $length + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2]) }]
    set previous $flop
  }
  return $length
}

# cut into chains
# The stripe pitch starts from the mean flop spacing of the domain, and the
# shortest of a few pitches and both stripe directions is kept.
set chains {}
dict for {domain flops} $domains {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set area [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0) }]
  set spacing [expr { sqrt($area / [llength $flops]) }]
  set best ""
  foreach direction {rows columns} {
    foreach factor {1.0 1.5 2.0 3.0 4.0 6.0} {
      set order [serpentine $flops $direction [expr { $factor * $spacing }]]
      set length [path_length $order]
      if { $best == "" || $length < $best_length } {
        set best $order
        set best_length $length
        set best_pitch [expr { $factor * $spacing }]
        set best_direction $direction
      }
    }
  }
  utl::info FLW 955 [format "%s: %d flops in %d chains, %s of %.2f um, %.0f um of chain wire." \
    $domain [llength $flops] [dict get $shares $domain] $best_direction $best_pitch $best_length]

  set parts [dict get $shares $domain]
  set start 0
  for { set part 0 } { $part < $parts } { incr part } {
    set size [expr { [llength $best] / $parts + ($part < [llength $best] % $parts) }]
    set chain [lrange $best $start [expr { $start + $size - 1 }]]
    incr start $size

    # A chain must not end on the first stage of a synchronizer, so the last
    # flop that is not one moves to the end.
    set last [expr { [llength $chain] - 1 }]
    while { $last >= 0 && [string match {u_*sync*.stage1*} [lindex $chain $last 0]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 956 "A $domain chain holds only synchronizer first stages."
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $domain $chain]
  }
}

# scan ports
# The scan pins are fixed from the pin plan, with scan_in numbered from west
# to east, as the chains are below. The port cells go beside the pins.
proc pin_x { name } {
  global block dbu
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
}

# Chains are numbered from west to east by their first flop. Each scan port
# keeps the clock domain that SCAN_PORT_DOMAINS gives it, so a domain's
# chains take that domain's ports in the same order.
set chains [lsort -real -index {1 0 1} $chains]
set port_domains $::env(SCAN_PORT_DOMAINS)
if { [llength $port_domains] != [llength $chains] } {
  utl::error FLW 957 "SCAN_PORT_DOMAINS names [llength $port_domains] ports for [llength $chains] chains."
}
set waiting {}
foreach chain $chains {
  dict lappend waiting [lindex $chain 0] $chain
}
set ordered {}
foreach domain $port_domains {
  if { ![dict exists $waiting $domain] || [llength [dict get $waiting $domain]] == 0 } {
    utl::error FLW 958 "SCAN_PORT_DOMAINS has more $domain ports than the stitch made $domain chains."
  }
  lappend ordered [lindex [dict get $waiting $domain] 0]
  dict set waiting $domain [lrange [dict get $waiting $domain] 1 end]
}
set chains $ordered

# port cells
# Each scan port has a buffer at its pin, as every other port has, and an AND
# with test_mode. So in functional mode scan_out stays low as in the RTL, the
# first SI is constant, and neither port is a timing end there. The chain
# always enters the A input.
set db [ord::get_db]
set test_enable [[$block findBTerm test_mode] getNet]
set core_top [[$block getCoreArea] yMax]

proc add_cell { master name x y inputs output } {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  foreach pin {A B} net $inputs {
    if { $net != "" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm Y] connect $output
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s %9s  %s" chain domain length wire_um "first flop, last flop"]
set total_wire 0.0
set die_top [expr { [[$block getDieArea] yMax] / double($dbu) }]
set pin_y [expr { $core_top / double($dbu) - 1.0 }]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  lassign [lindex $chains $index] domain chain
  lassign [lindex $chain 0] first first_x first_y
  lassign [lindex $chain end] last last_x last_y
  set in_x [pin_x "scan_in\[$index\]"]
  set out_x [pin_x "scan_out\[$index\]"]

  # scan_in, buffer at the pin, gate at the first flop
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  set net [odb::dbNet_create $block scan_in_gated_$index]
  add_cell BUFx2_ASAP7_75t_L scan_in_buffer_$index $in_x $pin_y [list [[$block findBTerm "scan_in\[$index\]"] getNet]] $buffered
  add_cell AND2x2_ASAP7_75t_L scan_in_gate_$index $first_x $first_y [list $buffered $test_enable] $net

  foreach flop $chain {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The tie that held scan_out low goes, and a gate and a buffer at the pin
  # drive the port instead.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if { ![string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      utl::error FLW 957 "scan_out\[$index\] is driven by [[$iterm getInst] getName], not a tie."
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  add_cell AND2x2_ASAP7_75t_L scan_out_gate_$index $out_x $pin_y [list $net $test_enable] $gated
  add_cell BUFx2_ASAP7_75t_L scan_out_buffer_$index $out_x $pin_y [list $gated] $port_net

  set wire [expr { [path_length $chain] + abs($in_x - $first_x) + abs($out_x - $last_x) + 2 * $die_top - $first_y - $last_y }]
  set total_wire [expr { $total_wire + $wire }]
  puts $report [format "%-5d %-8s %6d %9.1f  %s %s" $index $domain [llength $chain] $wire $first $last]
}
close $report
utl::info FLW 958 [format "Scan stitch: %d flops in %d chains, %.0f um of scan wire by Manhattan distance." \
  $flop_count [llength $chains] $total_wire]

# scan enable tree
# scan_en is constant in every mode, so its tree needs only the slew and load
# limits. Left to repair_design, the 14,000 scan enable pins took about 1,450
# BUFx10 and BUFx6f at ten pins each, 260 um2. Each group of
# BACKEND_FANOUT_LIMIT neighboring pins gets one BACKEND_FANOUT_BUFFER
# instead, level by level, and the repair below mends any net of the tree
# that still breaks a limit.
proc split_even { loads size } {
  set count [llength $loads]
  set groups [expr { ($count + $size - 1) / $size }]
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 0 : 1 }] $loads]
  set cut [expr { round(double($count) * ($groups / 2) / $groups) }]
  return [concat [split_even [lrange $sorted 0 [expr { $cut - 1 }]] $size] \
    [split_even [lrange $sorted $cut end] $size]]
}

set enable_net [[$block findBTerm scan_en] getNet]
while { [llength [$enable_net getITerms]] == 1 } {
  set inst [[lindex [$enable_net getITerms] 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    break
  }
  set enable_net [[$inst findITerm Y] getNet]
}
set fanout_limit $::env(BACKEND_FANOUT_LIMIT)
set fanout_master [$db findMaster $::env(BACKEND_FANOUT_BUFFER)]
set level 0
set enable_buffers 0
while 1 {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    break
  }
  set index 0
  foreach group [split_even $loads $fanout_limit] {
    set name scan_en_fanout_${level}_$index
    set inst [odb::dbInst_create $block $fanout_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $enable_net
    [$inst findITerm Y] connect $net
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  incr enable_buffers $index
  incr level
}
utl::info FLW 948 "scan_en tree: $enable_buffers $::env(BACKEND_FANOUT_BUFFER) in $level levels."

# The mode files hold scan_en and test_mode constant, and repair_design passes
# over a constant net, so neither the tree above nor the nets behind the port
# gates would be checked. We lift the case analysis for this one repair,
# which then also does the flow's usual repair of every other net a step
# early.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
utl::info FLW 959 "scan_en now drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins."

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
