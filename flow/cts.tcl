# Clock tree preparation, sourced before clock_tree_synthesis

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wire model
# The platform's clock wire estimate is 51 ohm/um, nearly three times what the
# tree sees on M5 (19 ohm/um), and the builder then adds levels that the
# routed tree does not need.
set_wire_rc -clock -layer M5

# Pins {x y pin} split in halves across their longer side until no group has
# more than size pins.
proc obr_split { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [obr_split [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [obr_split [lrange $sorted $half end] $size]]
}

# Pins {x y ...} split in halves until no group has more than size pins or
# spans more than span on either side.
proc obr_split_compact { loads size span } {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] <= $size && max($width, $height) <= $span } {
    return [list $loads]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [obr_split_compact [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [obr_split_compact [lrange $sorted $half end] $size $span]]
}

proc obr_net_loads { net_name } {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $x $y $pin]
  }
  return $loads
}

# Splits a net's loads into clusters of at most size pins, a buffer of cell at
# the middle of each, until the net itself has no more than size. Returns the
# number of buffers.
proc obr_split_net { net_name size cell } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [obr_net_loads $net_name]
  set buffers 0
  while { [llength $loads] > $size } {
    foreach group [obr_split $loads $size] {
      set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group] * $dbu) }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group] * $dbu) }]
      insert_buffer -net $net_name -load_pins [lmap load $group { lindex $load 2 }] \
        -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${net_name}_fanout -net_name ${net_name}_fanout_net
      incr buffers
    }
    set loads [obr_net_loads $net_name]
  }
  return $buffers
}

# high fan-out inputs
# scan_en is held by case analysis in both modes, so no repair step ever
# buffers it. Every input port that is not a clock and reaches more than
# BACKEND_FANOUT_LIMIT pins gets a tree of buffers here, each buffer driving
# one cluster of neighboring pins. The detailed placement after the clock tree
# legalizes them.
set fanout_limit $::env(BACKEND_FANOUT_LIMIT)
set fanout_cell $::env(BACKEND_FANOUT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if { [get_full_name $port] in $clock_ports } {
    continue
  }
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if { $net == "NULL" } {
    continue
  }
  set net_name [$net getName]
  set loads [obr_net_loads $net_name]
  set first [llength $loads]
  if { $first <= $fanout_limit } {
    continue
  }
  set buffers [obr_split_net $net_name $fanout_limit $fanout_cell]
  utl::info FLW 940 "Port $net_name reached $first pins, now $buffers buffers of $fanout_cell."
}

# clock gates
# A tree below a clock gate puts its registers two or three buffers after the
# free registers of the same clock. Every gate here drives its registers
# directly instead. A gate with more than BACKEND_GATE_SINKS registers is
# cloned, one clone to each cluster of neighboring registers, and every gate
# is sized for its load. The clones share the gate's clock, enable and test
# enable, so the function is unchanged.
set gate_limit $::env(BACKEND_GATE_SINKS)
set db [ord::get_db]
set small_gate [$db findMaster $::env(BACKEND_GATE_SMALL)]
set large_gate [$db findMaster $::env(BACKEND_GATE_LARGE)]
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && [$inst findITerm GCLK] != "NULL" } {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set groups [obr_split_compact $loads $gate_limit [expr { $::env(BACKEND_LEAF_SPAN) * $dbu }]]
  set members [list $gate]
  for { set i 1 } { $i < [llength $groups] } { incr i } {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$i]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$i]
    [$clone findITerm GCLK] connect $net
    foreach load [lindex $groups $i] {
      [lindex $load 2] connect $net
    }
    $clone setPlacementStatus PLACED
    lappend members $clone
    incr clones
  }

  # Each gate moves to the middle of its registers, the original too.
  foreach member $members group $groups {
    set sinks [llength $group]
    $member swapMaster [expr { $sinks <= 8 ? $small_gate : $large_gate }]
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / $sinks }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / $sinks }]
    $member setLocation $x $y
  }
}
utl::info FLW 946 "[llength $gates] clock gates, $clones clones added."

# clock gate test enables
# The clones hang on their gate's test enable net, which the scan_en tree of
# the placement stage left with room for the gate alone. scan_en is held by
# case analysis, so no later repair sees these nets, and in run 24 their
# routed slew reached 458 ps. Each test enable net with more than
# BACKEND_FANOUT_LIMIT loads is split here like the ports above.
set test_nets {}
foreach inst [$block getInsts] {
  set test [$inst findITerm SE]
  if { [$inst findITerm GCLK] == "NULL" || $test == "NULL" || [$test getNet] == "NULL" } {
    continue
  }
  set name [[$test getNet] getName]
  if { $name ni $test_nets } {
    lappend test_nets $name
  }
}
set split 0
set buffers 0
foreach name $test_nets {
  set added [obr_split_net $name $fanout_limit $fanout_cell]
  if { $added > 0 } {
    incr split
    incr buffers $added
  }
}
utl::info FLW 964 "[llength $test_nets] clock gate test enable nets, $split split with $buffers buffers of $fanout_cell."

# own trees
set own_tree_clocks {}
set ::obr_own_nets {}
if { [info exists ::env(BACKEND_OWN_TREE)] && $::env(BACKEND_OWN_TREE) != "" } {
  set own_tree_clocks $::env(BACKEND_OWN_TREE)
  source [file join [file dirname [info script]] clock_tree.tcl]
}

# macro clock pins
# The tree builder gives the macros a tree of their own, which lands well
# before or after the registers that talk to them. Their clock pins come off
# the clock here and are hung on the nearest register leaf once the tree is
# built (cts_finish.tcl). Macros on an own tree are on it already.
set ::obr_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || $net == "NULL" } {
      continue
    }
    if { [dict exists $::obr_own_nets [$net getName]] } {
      continue
    }
    lappend ::obr_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::obr_macro_clocks] macro clock pins held back from the tree."

# The tree builder gets the port nets alone, so it builds nothing below a gate.
set port_nets {}
foreach port $clock_ports {
  if { $port ni $own_tree_clocks } {
    lappend port_nets [[[$block findBTerm $port] getNet] getName]
  }
}
append ::env(CTS_ARGS) " -clk_nets {[join $port_nets]}"
