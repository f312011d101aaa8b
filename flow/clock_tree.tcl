# Own tree for the clocks in BACKEND_OWN_TREE, sourced by cts.tcl after the gates are cloned

# Every flop of such a clock hangs below a leaf cell: its clock gate, or a
# buffer that drives a cluster of free flops. The leaf cells and the macro
# clock pins are split in quarters across the floorplan until a group has at
# most BACKEND_TREE_GROUP members, and each group gets a buffer at its middle.
# Equal splits put every leaf cell at the same depth, so the tree is
# balanced by construction, and a late corner cannot hang behind a long wire.

set own_leaf_limit $::env(BACKEND_FREE_SINKS)
set own_span [expr { $::env(BACKEND_LEAF_SPAN) * $dbu }]
set own_group $::env(BACKEND_TREE_GROUP)
set ::obr_tree_levels $::env(BACKEND_TREE_BUFFERS)
set own_free_cell [$db findMaster $::env(BACKEND_FREE_LEAF)]

proc obr_distance { x y place } {
  return [expr { abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) }]
}

proc obr_by_depth { a b } {
  return [expr { [llength [split [$a getName] _]] - [llength [split [$b getName] _]] }]
}

# Leaves are {x y iterm buffer}.
proc obr_farthest_leaf { leaves } {
  set farthest 0
  foreach leaf $leaves {
    lassign $leaf x y iterm buffer
    lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
    set farthest [expr { max($farthest, [obr_distance $x $y [list $buffer_x $buffer_y]]) }]
  }
  return $farthest
}

proc obr_quarters { loads } {
  set halves [obr_split $loads [expr { ([llength $loads] + 1) / 2 }]]
  set parts {}
  foreach half $halves {
    lappend parts {*}[obr_split $half [expr { ([llength $half] + 1) / 2 }]]
  }
  return $parts
}

proc obr_middle { loads } {
  set count [llength $loads]
  set x [expr { [tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / $count }]
  set y [expr { [tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / $count }]
  return [list [expr { round($x) }] [expr { round($y) }]]
}

# A placed buffer between the net and its own new net, named after the clock
# and its place in the tree. Buffer and net names differ, so that no net ever
# shares an instance's name.
proc obr_tree_buffer { master name parent x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  dict set ::obr_own_nets [$net getName] 1
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# A group's buffer sits at the middle of its loads. A buffer above that sits
# halfway between its parent and the middle of its loads, so that the wire
# from a far corner of the die is split, and a quarter's buffer does not send
# its clock south only for its children to bring it north again.
proc obr_tree_level { loads depth path parent parent_x parent_y } {
  set db [ord::get_db]
  set level [expr { [llength [split $path _]] - 2 }]
  set master [$db findMaster [lindex $::obr_tree_levels [expr { min($level, [llength $::obr_tree_levels] - 1) }]]]
  lassign [obr_middle $loads] x y
  if { $depth > 0 } {
    set x [expr { ($x + $parent_x) / 2 }]
    set y [expr { ($y + $parent_y) / 2 }]
  }
  set net [obr_tree_buffer $master ${::obr_tree_clock}_tree${path} $parent $x $y]
  if { $depth == 0 } {
    foreach load $loads {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    return 1
  }
  set groups 0
  set index 0
  foreach part [obr_quarters $loads] {
    incr groups [obr_tree_level $part [expr { $depth - 1 }] ${path}_$index $net $x $y]
    incr index
  }
  return $groups
}

foreach own_clock $::env(BACKEND_OWN_TREE) {
  set ::obr_tree_clock $own_clock
  set port_net [[$block findBTerm $own_clock] getNet]
  set free {}
  set sinks {}
  set macros 0
  foreach iterm [$port_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if { [[$inst getMaster] isBlock] } {
      lappend sinks [list $x $y $iterm macro]
      incr macros
    } elseif { [$inst findITerm GCLK] != "NULL" } {
      lappend sinks [list $x $y $iterm gate]
    } else {
      lappend free [list $x $y $iterm]
    }
  }

  # free flops in clusters, each behind a leaf buffer
  set index 0
  foreach group [obr_split_compact $free $own_leaf_limit $own_span] {
    lassign [obr_middle $group] x y
    set net [obr_tree_buffer $own_free_cell ${own_clock}_free$index $port_net $x $y]
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    lappend sinks [list $x $y [[$block findInst ${own_clock}_free$index] findITerm A] free]
    incr index
  }

  # The root buffer sits just inside the core at the pin and drives the four
  # quarters. Every group is split the same number of times, so that every
  # leaf cell is at the same depth.
  set box [[$block findBTerm $own_clock] getBBox]
  set root_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set root_y [expr { [[$block getCoreArea] yMax] - 2 * $dbu }]
  set root_net [obr_tree_buffer [$db findMaster $::env(BACKEND_OWN_ROOT_BUFFER)] ${own_clock}_root $port_net $root_x $root_y]
  set depth 1
  while { [llength $sinks] > $own_group * 4 ** $depth } {
    incr depth
  }
  set free_buffers $index
  set leaves 0
  set index 0
  foreach part [obr_quarters $sinks] {
    incr leaves [obr_tree_level $part [expr { $depth - 1 }] _$index $root_net $root_x $root_y]
    incr index
  }
  # leaves to the nearest group
  # The quarters split by count, so a group can stretch far across the die.
  # In run 25 a clock gate stood 53 um from its group buffer, with another
  # group buffer 10 um away, and came 40 ps late routed, while the placement
  # estimate showed it in line. Every gate and free-flop buffer joins the
  # nearest group buffer that has room, a quarter more than
  # BACKEND_TREE_GROUP leaves, and each group buffer then moves to the middle
  # of its leaves, three times over. The macros stay where the quarters put
  # them. Every group buffer stands at the same depth, so the tree stays
  # balanced by construction.
  set room [expr { $own_group + $own_group / 4 }]
  set leaf_cells {}
  set group_buffers {}
  foreach sink $sinks {
    lassign $sink x y iterm kind
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if { $driver ni $group_buffers } {
      lappend group_buffers $driver
    }
    if { $kind != "macro" } {
      lappend leaf_cells [list $x $y $iterm $driver]
    }
  }
  set farthest_before [obr_farthest_leaf $leaf_cells]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set places {}
    set members {}
    foreach buffer $group_buffers {
      lassign [[$buffer findITerm Y] getAvgXY] found x y
      dict set places $buffer [list $x $y]
      dict set members $buffer 0
    }
    foreach sink $sinks {
      lassign $sink x y iterm kind
      if { $kind == "macro" } {
        dict incr members [[[$iterm getNet] getFirstOutput] getInst]
      }
    }
    # The leaf with the nearest choice goes first, so that a full group
    # sends the far leaves elsewhere.
    set ranked {}
    foreach leaf $leaf_cells {
      lassign $leaf x y iterm driver
      set choices [lsort -real -index 1 [lmap {buffer place} $places { list $buffer [obr_distance $x $y $place] }]]
      lappend ranked [list [lindex $choices 0 1] $leaf $choices]
    }
    set assigned {}
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry nearest leaf choices
      lassign $leaf x y iterm driver
      foreach choice $choices {
        set buffer [lindex $choice 0]
        if { [dict get $members $buffer] < $room } {
          break
        }
      }
      dict incr members $buffer
      if { $buffer != $driver } {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      lappend assigned [list $x $y $iterm $buffer]
    }
    set leaf_cells $assigned
    foreach buffer $group_buffers {
      set loads [lmap leaf $leaf_cells { expr { [lindex $leaf 3] == $buffer ? $leaf : [continue] } }]
      if { [llength $loads] } {
        lassign [obr_middle $loads] x y
        $buffer setLocation $x $y
      }
    }
  }
  # The levels above follow their groups. Each sits halfway between its
  # parent and the middle of the leaf cells below it, as when it was built,
  # from the top down.
  set below {}
  foreach leaf $leaf_cells {
    lassign $leaf x y iterm buffer
    set cell $buffer
    while { [set parent [[[$cell findITerm A] getNet] getFirstOutput]] != "NULL"
            && [[set parent [$parent getInst]] getName] != "${own_clock}_root" } {
      dict lappend below $parent [list $x $y]
      set cell $parent
    }
  }
  foreach cell [lsort -command obr_by_depth [dict keys $below]] {
    lassign [obr_middle [dict get $below $cell]] x y
    lassign [[[[[$cell findITerm A] getNet] getFirstOutput] getInst] getLocation] parent_x parent_y
    $cell setLocation [expr { ($x + $parent_x) / 2 }] [expr { ($y + $parent_y) / 2 }]
  }
  set empty [llength [lmap buffer $group_buffers { expr { [dict get $members $buffer] ? [continue] : $buffer } }]]
  utl::info FLW 965 [format "$own_clock: leaf cells regrouped, the farthest %.1f um from its group buffer (%.1f before), %d groups empty." \
    [expr { [obr_farthest_leaf $leaf_cells] / double($dbu) }] [expr { $farthest_before / double($dbu) }] $empty]

  # The macros need about 50 ps of hold at their inputs, and their address
  # paths have three times that of setup slack. Each macro clock pin gets a
  # buffer beside the tree cell BACKEND_MACRO_LIFT levels above its group,
  # fed from that cell's input net, so that it comes about 40 ps a level
  # before the flops. A macro pin on the net itself slowed the whole net by
  # the long wire to the macro.
  set macro_master [$db findMaster $::env(BACKEND_MACRO_CLOCK_BUFFER)]
  foreach sink $sinks {
    lassign $sink x y iterm kind
    if { $kind != "macro" } {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    for { set lift 1 } { $lift < $::env(BACKEND_MACRO_LIFT) } { incr lift } {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    lassign [$driver getLocation] driver_x driver_y
    set name ${own_clock}_macro_[[$iterm getInst] getName]
    set net [obr_tree_buffer $macro_master $name [[$driver findITerm A] getNet] $driver_x [expr { $driver_y + 270 * $dbu / 1000 }]]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 960 "$own_clock: own tree over [llength $sinks] leaf cells ($free_buffers free-flop buffers, $macros macros), $leaves groups."
}

# balance by sizing
# Wires above a group differ in length, so siblings in the tree land apart.
# Each round sizes every tree cell up or down one step toward the mean of its
# siblings, judged by the mean arrival of the sinks below it.
proc obr_subtree { inst } {
  upvar #0 obr_sinks obr_sinks obr_children obr_children
  set output [expr { [$inst findITerm GCLK] != "NULL" ? "GCLK" : "Y" }]
  set sinks {}
  set children {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set child [$iterm getInst]
    set master [[$child getMaster] getName]
    if { [string match BUF* $master] || [string match ICG* $master] } {
      lappend children $child
      lappend sinks {*}[obr_subtree $child]
    } elseif { ![[$child getMaster] isBlock] } {
      lappend sinks "[$child getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set obr_sinks $inst $sinks
  dict set obr_children $inst $children
  return $sinks
}

proc obr_ladder { master } {
  foreach ladder $::env(BACKEND_TREE_LADDERS) {
    set ladder [split $ladder ,]
    if { [lsearch -exact $ladder $master] >= 0 } {
      return $ladder
    }
  }
  return {}
}

proc obr_balance { root rounds tolerance } {
  upvar #0 obr_sinks obr_sinks obr_children obr_children
  set db [ord::get_db]
  set obr_sinks {}
  set obr_children {}
  obr_subtree $root
  set scale [expr { [sta::unit_scale time] / 1e-12 }]
  for { set round 0 } { $round < $rounds } { incr round } {
    estimate_parasitics -placement
    set arrival {}
    foreach pin [dict get $obr_sinks $root] {
      dict set arrival $pin [expr { [get_property [get_pins $pin] arrival_max_rise] * $scale }]
    }
    set means {}
    dict for {inst sinks} $obr_sinks {
      if { [llength $sinks] } {
        dict set means $inst [expr { [tcl::mathop::+ {*}[lmap pin $sinks { dict get $arrival $pin }]] / [llength $sinks] }]
      }
    }
    set values [dict values $arrival]
    set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
    if { $round == 0 || $spread < $best_spread } {
      set best_spread $spread
      set best_masters [dict map {inst sinks} $obr_sinks { [$inst getMaster] getName }]
    }
    set moves 0
    dict for {parent children} $obr_children {
      set children [lmap child $children { expr { [dict exists $means $child] ? $child : [continue] } }]
      if { [llength $children] < 2 } {
        continue
      }
      set target [expr { [tcl::mathop::+ {*}[lmap child $children { dict get $means $child }]] / [llength $children] }]
      foreach child $children {
        set ladder [obr_ladder [[$child getMaster] getName]]
        set step [lsearch -exact $ladder [[$child getMaster] getName]]
        set mean [dict get $means $child]
        if { $mean > $target + $tolerance && $step < [llength $ladder] - 1 } {
          $child swapMaster [$db findMaster [lindex $ladder [expr { $step + 1 }]]]
          incr moves
        } elseif { $mean < $target - $tolerance && $step > 0 } {
          $child swapMaster [$db findMaster [lindex $ladder [expr { $step - 1 }]]]
          incr moves
        }
      }
    }
    utl::info FLW 961 [format "[$root getName] round %d: sinks %.1f to %.1f ps, %d cells resized." \
      $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $moves]
    if { $moves == 0 } {
      break
    }
  }

  # The rounds can swing, so the sizes of the round with the least spread stay.
  dict for {inst master} $best_masters {
    if { [[$inst getMaster] getName] != $master } {
      $inst swapMaster [$db findMaster $master]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 962 [format "[$root getName] balanced to a spread of %.1f ps." $best_spread]
}

