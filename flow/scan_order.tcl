# Scan chains put in clock-tree order, sourced by cts_finish.tcl once the trees exist

# The stitch after global placement orders each chain by location, so chain
# neighbors often sit on different leaves of the tree, and the hold repair
# put a delay cell on thousands of scan inputs. Each chain keeps its flops and
# its ports, but its flops are put in the order of their leaf cells along the
# tree, and by location within a leaf.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc obr_is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The flop or port cell that drives a scan input, through buffers.
proc obr_scan_source { iterm buffers_name } {
  upvar $buffers_name buffers
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 970 "Scan net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    if { ![obr_is_buffer $inst] } {
      return $inst
    }
    dict set buffers [$inst getName] 1
    set net [[$inst findITerm A] getNet]
  }
}

# leaf order
# A depth-first walk from each clock port numbers the cells that drive
# registers. Quarter splits and the builder's clusters both keep a subtree
# together on the floorplan, so the walk is also a path over the die.
set ::obr_leaf_rank {}
set ::obr_rank 0
proc obr_walk { net } {
  set drives_flops 0
  set next {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match ICG* $master] } {
      set output [[$inst findITerm [expr { [$inst findITerm GCLK] != "NULL" ? "GCLK" : "Y" }]] getNet]
      if { $output != "NULL" } {
        lappend next $output
      }
    } else {
      set drives_flops 1
    }
  }
  if { $drives_flops } {
    dict set ::obr_leaf_rank [$net getName] [incr ::obr_rank]
  }
  foreach net [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $next] {
    obr_walk $net
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    obr_walk [[$block findBTerm [get_full_name $source]] getNet]
  }
}

# chains as stitched
set scan_buffers {}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set previous {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict set previous [[obr_scan_source [$inst findITerm SI] scan_buffers] getName] [$inst getName]
  }
}
set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain {}
  set name scan_in_gate_$index
  while { [dict exists $previous $name] } {
    set name [dict get $previous $name]
    lappend chain $name
  }
  set last [obr_scan_source [[$block findInst scan_out_gate_$index] findITerm A] scan_buffers]
  if { [$last getName] != [lindex $chain end] } {
    utl::error FLW 971 "Chain $index ends on [lindex $chain end] but scan_out\[$index\] is driven by [$last getName]."
  }
  lappend chains $chain
}

# new order
proc obr_flop_key { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if { ![dict exists $::obr_leaf_rank $leaf] } {
    utl::error FLW 972 "$name is on clock net $leaf, which no clock port reaches."
  }
  return [list [dict get $::obr_leaf_rank $leaf] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $name]
}

proc obr_wire { chain } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  set last {}
  foreach name $chain {
    lassign [[$block findInst $name] getLocation] x y
    if { $last != {} } {
      set length [expr { $length + (abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / double($dbu) }]
    }
    set last [list $x $y]
  }
  return $length
}

# Nearest neighbor first, from {x y}, over items {x y ...}.
proc obr_nearest_path { items x y } {
  set path {}
  while { [llength $items] } {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) }]
      if { $best_distance == {} || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend path $item
    lassign $item x y
  }
  return $path
}

# The net above a leaf: the one that feeds the leaf's driver.
proc obr_group_net { leaf_net } {
  set driver [[[ord::get_db_block] findNet $leaf_net] getFirstOutput]
  if { $driver == "NULL" } {
    return $leaf_net
  }
  set inst [$driver getInst]
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [[$iterm getNet] getName]
    }
  }
  return $leaf_net
}

proc obr_center { items } {
  set count [llength $items]
  return [list [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count }] \
    [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count }]]
}

# Within a chain the groups of leaves that share a net above them are visited
# nearest first from the chain's old head, then the leaves of a group, then
# the flops of a leaf. Leaves under one net land within a few picoseconds of
# each other, so only the steps between groups can need a hold cell.
set ordered {}
set moved_before 0.0
set moved_after 0.0
foreach chain $chains {
  set flops {}
  set leaves_of {}
  foreach name $chain {
    lassign [obr_flop_key $name] rank x y
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    if { ![dict exists $flops $leaf] } {
      dict lappend leaves_of [obr_group_net $leaf] $leaf
    }
    dict lappend flops $leaf [list $x $y $name]
  }
  set group_centers {}
  dict for {group leaves} $leaves_of {
    set points {}
    foreach leaf $leaves {
      lappend points {*}[dict get $flops $leaf]
    }
    lappend group_centers [concat [obr_center $points] [list $group]]
  }

  lassign [obr_flop_key [lindex $chain 0]] rank x y
  set order {}
  foreach group_center [obr_nearest_path $group_centers $x $y] {
    set leaf_centers [lmap leaf [dict get $leaves_of [lindex $group_center 2]] {
      concat [obr_center [dict get $flops $leaf]] [list $leaf]
    }]
    foreach leaf_center [obr_nearest_path $leaf_centers $x $y] {
      foreach flop [obr_nearest_path [dict get $flops [lindex $leaf_center 2]] $x $y] {
        lappend order [lindex $flop 2]
        lassign $flop x y
      }
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  set last [expr { [llength $order] - 1 }]
  while { $last >= 0 && [string match {u_*sync*.stage1*} [lindex $order $last]] } {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  set moved_before [expr { $moved_before + [obr_wire $chain] }]
  set moved_after [expr { $moved_after + [obr_wire $order] }]
  lappend ordered $order
}

# restitch
# Each scan input is taken straight from its neighbor's QN net. Buffers that
# carried only the old scan paths are left without loads and removed.
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[[$block findInst scan_in_gate_$index] findITerm Y] getNet]
  set order [lindex $ordered $index]
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out_input [[$block findInst scan_out_gate_$index] findITerm A]
  $out_input disconnect
  $out_input connect $net

  # The gate at the chain's head moves to its new first flop.
  lassign [[$block findInst [lindex $order 0]] getLocation] x y
  [$block findInst scan_in_gate_$index] setLocation $x $y
}

set removed 0
set again 1
while { $again } {
  set again 0
  dict for {name unused} $scan_buffers {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || [$output getITermCount] == 1 && [$output getBTermCount] == 0 } {
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}

# chain report, as the stitch wrote it, with the new ends
set domains {}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt]
foreach line [lrange [split [read $report] \n] 1 end] {
  if { [llength $line] >= 2 } {
    dict set domains [lindex $line 0] [lindex $line 1]
  }
}
close $report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s %9s  %s" chain domain length wire_um "first flop, last flop"]
for { set index 0 } { $index < $chain_count } { incr index } {
  set order [lindex $ordered $index]
  puts $report [format "%-5d %-8s %6d %9.1f  %s %s" $index [dict get $domains $index] [llength $order] [obr_wire $order] \
    [lindex $order 0] [lindex $order end]]
}
close $report
utl::info FLW 973 [format "Scan chains in tree order: %.0f um of flop-to-flop wire, was %.0f um; %d scan buffers removed." \
  $moved_after $moved_before $removed]
