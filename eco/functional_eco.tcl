# Functional ECO on the frozen routed database
#
# The netlist edits come from eco/cones.py, which compares the frozen and the
# patched synthesis register by register. Only the new cones' cells and the
# added registers are placed, every other cell stays locked, and only the
# nets whose pins changed are routed again.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# Placement as the frozen database has it, restored after legalizing
set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

# The scan chains of the frozen database, traced from their first flops.
# Repair put buffers and hold cells on some scan wires, so the trace passes them.
proc obr_next_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set found [obr_next_flop [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}

proc obr_trace_chains { report } {
  global block
  set chains {}
  set stream [open $report]
  gets $stream
  while { [gets $stream line] >= 0 } {
    # The names keep their escaped brackets, so the line is split on blanks
    # and not read as a Tcl list.
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] < 6 } {
      continue
    }
    lassign $fields index domain length wire first last
    set flops {}
    set inst [$block findInst $first]
    while { $inst != "NULL" } {
      lappend flops [$inst getName]
      set next [obr_next_flop [[$inst findITerm QN] getNet]]
      set inst [expr { $next == "NULL" ? "NULL" : [$next getInst] }]
    }
    if { [llength $flops] != $length } {
      utl::error FLW 940 "Chain $index traces to [llength $flops] flops, the report says $length."
    }
    lappend chains [list $index $domain $wire $flops]
  }
  close $stream
  return $chains
}
set chains [obr_trace_chains $::env(ECO_CHAINS_IN)]

# edit procedures
set touched_nets {}
set new_insts {}
set new_registers {}
set removed_registers {}
set removed_register_names {}
set tie_count 0

proc obr_touch { net } {
  global touched_nets
  if { $net != "NULL" } {
    dict set touched_nets [$net getName] 1
  }
}

proc obr_supplies { inst } {
  global block
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" } {
      $iterm connect [$block findNet VDD]
    } elseif { $type == "GROUND" } {
      $iterm connect [$block findNet VSS]
    }
  }
}

proc obr_new_inst { name master_name } {
  global block db new_insts
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 941 "No master $master_name for $name."
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 942 "Instance $name exists already."
  }
  set inst [odb::dbInst_create $block $master $name]
  obr_supplies $inst
  lappend new_insts $inst
  return $inst
}

# A reference names the net that drives a cone input: a new net, a net of
# the routed database with the same logic behind it, an output pin of a
# register or macro, an input port (after its port buffer) or a tie.
proc obr_resolve { reference } {
  global block tie_count
  lassign $reference kind name detail
  switch $kind {
    net {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    reuse {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 955 "Net $name of the frozen synthesis is not in the database."
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 943 "Cone leaf $name is not in the database."
      }
      set iterm [$inst findITerm $detail]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "eco_net_[$inst getId]_$detail"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm "$name\\\[$detail\\\]"]
      if { $bterm == "NULL" } {
        set bterm [$block findBTerm $name]
      }
      if { $bterm == "NULL" } {
        utl::error FLW 944 "Port $name $detail is not in the database."
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm Y] getNet]
      }
      return $net
    }
    tie {
      incr tie_count
      set cell [expr { $name == "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]
      set pin [expr { $name == "1" ? "H" : "L" }]
      set tie [obr_new_inst eco_tie_$tie_count $cell]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  utl::error FLW 945 "Unknown cone reference $reference."
}

proc eco_register { name master_name peers } {
  global new_registers
  # The scan swap's twin: a DFFHQN flop becomes the SDFH flop of its drive.
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master_name -> edge drive vt] } {
    utl::error FLW 946 "Added register $name is a $master_name, which has no scan twin."
  }
  set inst [obr_new_inst $name SDF${edge}x${drive}_ASAP7_75t_$vt]
  lappend new_registers [list $inst $peers]
}

proc eco_unregister { name } {
  global block removed_registers
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 947 "Removed register $name is not in the database."
  }
  lappend removed_registers $inst
}

proc eco_cell { name master_name } {
  obr_new_inst $name $master_name
}

proc eco_connect { name pin reference direction } {
  global block
  set iterm [[$block findInst $name] findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 948 "Cell $name has no pin $pin."
  }
  set net [obr_resolve $reference]
  $iterm connect $net
  obr_touch $net
}

proc eco_drive { name pin reference } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 949 "Register $name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  obr_touch [$iterm getNet]
  $iterm disconnect
  set net [obr_resolve $reference]
  $iterm connect $net
  obr_touch $net
}

# A net of the routed database whose logic changed: its loads move to the
# new cone, and its old driver is left to the sweep. Only the frozen
# database's loads move, because a new cone that reuses the net needs its
# old logic.
proc eco_drive_net { name reference } {
  global block new_insts
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 957 "Net $name is not in the database."
  }
  if { [llength [$net getBTerms]] > 0 } {
    utl::error FLW 958 "Net $name reaches a port."
  }
  set target [obr_resolve $reference]
  obr_touch $net
  obr_touch $target
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] < 0 } {
      $iterm disconnect
      $iterm connect $target
    }
  }
}

source $::env(ECO_EDITS)

# Each new cell starts at the middle of the cells that it connects to.
proc obr_seed_location { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer != $inst && [$peer isPlaced] } {
        set box [$peer getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  if { [llength $xs] == 0 } {
    return 0
  }
  set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# Cells that connect only to other new cells get their places in later rounds.
set unplaced $new_insts
for { set round 0 } { $round < 20 && [llength $unplaced] > 0 } { incr round } {
  set left {}
  foreach inst $unplaced {
    if { ![obr_seed_location $inst] } {
      lappend left $inst
    }
  }
  set unplaced $left
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 950 "[llength $unplaced] new cells have no placed neighbour."
}

# added registers: a leaf net of their own clock and a place in a chain of it
proc obr_distance { a b } {
  set pa [$a getLocation]
  set pb [$b getLocation]
  return [expr { abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1]) }]
}

proc obr_chain_of { name } {
  global chains
  for { set i 0 } { $i < [llength $chains] } { incr i } {
    set position [lsearch -exact [lindex $chains $i 3] $name]
    if { $position >= 0 } {
      return [list $i $position]
    }
  }
  return {}
}

# Each added register takes the leaf clock net of its nearest peer (a
# register of the same clock), and goes into the shortest chain of that
# clock, after the chain's flop nearest to it, so that the chains of a clock
# stay within one flop of each other.
set scan_log {}
foreach entry $new_registers {
  lassign $entry inst peers
  set best "NULL"
  set best_distance 0
  set domain ""
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if { $peer == "NULL" } {
      continue
    }
    set place [obr_chain_of [$peer getName]]
    if { [llength $place] > 0 } {
      set domain [lindex $chains [lindex $place 0] 1]
    }
    set distance [obr_distance $inst $peer]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $peer
      set best_distance $distance
    }
  }
  if { $best == "NULL" || $domain == "" } {
    utl::error FLW 951 "No placed peer on a chain for [$inst getName]."
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  obr_touch $clock_net

  set chain -1
  for { set i 0 } { $i < [llength $chains] } { incr i } {
    if { [lindex $chains $i 1] == $domain
         && ($chain < 0 || [llength [lindex $chains $i 3]] < [llength [lindex $chains $chain 3]]) } {
      set chain $i
    }
  }
  set flops [lindex $chains $chain 3]
  set position -1
  for { set i 0 } { $i + 1 < [llength $flops] } { incr i } {
    set distance [obr_distance $inst [$block findInst [lindex $flops $i]]]
    if { $position < 0 || $distance < $best_distance } {
      set position $i
      set best_distance $distance
    }
  }
  set previous [$block findInst [lindex $flops $position]]
  set enable_net [[$previous findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  obr_touch $enable_net
  set previous_output [[$previous findITerm QN] getNet]
  set next_input [obr_next_flop $previous_output]
  obr_touch [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $previous_output
  obr_touch $previous_output
  $next_input connect [obr_resolve [list pin [$inst getName] QN]]
  lset chains $chain 3 [linsert $flops [expr { $position + 1 }] [$inst getName]]
  lappend scan_log "[$inst getName] chain $chain after [$previous getName], clock net [$clock_net getName]"
}

# removed registers leave their chains, then the sweep takes them
foreach inst $removed_registers {
  lassign [obr_chain_of [$inst getName]] chain position
  set flops [lindex $chains $chain 3]
  set scan_input [[$inst findITerm SI] getNet]
  set next_input [obr_next_flop [[$inst findITerm QN] getNet]]
  if { $next_input == "NULL" } {
    utl::error FLW 953 "Removed register [$inst getName] ends chain $chain."
  }
  obr_touch [$next_input getNet]
  $next_input disconnect
  $next_input connect $scan_input
  obr_touch $scan_input
  lappend removed_register_names [$inst getName]
  lset chains $chain 3 [lreplace $flops $position $position]
  foreach iterm [$inst getITerms] {
    obr_touch [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# sweep
# A logic cell whose outputs reach no pin and no port drives nothing, and
# goes, until no such cell is left. Registers, macros and the clock tree stay.
proc obr_dead { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" || ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

set removed_cells {}
set candidates {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      lappend candidates [[$iterm getInst] getName]
    }
  }
}
set candidates [lsort -unique $candidates]
while { [llength $candidates] > 0 } {
  set next_round {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![obr_dead $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      $iterm disconnect
      obr_touch $net
      foreach other [$net getITerms] {
        lappend next_round [[$other getInst] getName]
      }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
  }
  set candidates [lsort -unique $next_round]
}
utl::info FLW 962 "ECO sweep: [llength $removed_cells] cells drive nothing and are removed."


# nets left with no pins go too
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# placement
# Fillers come out so that the new cells find room. Every cell of the frozen
# database is locked, so the legalizer moves only new ones.
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "NONE" && [lsearch -exact $new_insts $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $frozen_status $name] } {
    $inst setPlacementStatus [dict get $frozen_status $name]
  }
}
write_db $::env(ECO_PLACED)

# routing
# Every net whose pins changed or moved loses its wire, and so does every
# net with wire on M1 or M2 over or beside a new cell, because the ECO's router holds
# every net that keeps its wire and could not clear the new pins of it.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    obr_touch [$iterm getNet]
  }
}

# The new cells' outlines, widened by 0.1 um for the spacing rules and
# sorted into 5 um bins
set halo 100
set bin 5000
set bins {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
      dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set covering 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched_nets [$net getName]] } {
    continue
  }
  set hit 0
  $paths begin $wire
  while { !$hit && [$paths getNextPath $path] } {
    while { !$hit && [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set layer [expr { $via == "NULL" ? "" : [[$via getBottomLayer] getName] }]
      } else {
        set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
      }
      if { $layer ni {M1 M2} } {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for { set bx [expr { $sx0 / $bin }] } { !$hit && $bx <= $sx1 / $bin } { incr bx } {
        for { set by [expr { $sy0 / $bin }] } { !$hit && $by <= $sy1 / $bin } { incr by } {
          if { ![dict exists $bins $bx,$by] } {
            continue
          }
          foreach box [dict get $bins $bx,$by] {
            lassign $box x0 y0 x1 y1
            if { $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 } {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if { $hit } {
    obr_touch $net
    incr covering
  }
}
utl::info FLW 963 "ECO: $covering untouched nets have wire over the new cells and are routed again."

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] == "NULL" } {
    incr rerouted
  }
}
utl::info FLW 960 "ECO: [llength $new_insts] cells added ([llength $new_registers] registers), [llength $removed_cells] removed ([llength $removed_registers] registers), $rerouted nets to route."
foreach line $scan_log {
  utl::info FLW 961 "ECO scan: $line"
}

set stream [open $::env(ECO_CHAINS_OUT) w]
puts $stream [format "%-5s %-8s %6s %9s  %s" chain domain length wire_um "first flop, last flop"]
foreach chain $chains {
  lassign $chain index domain wire flops
  puts $stream [format "%-5s %-8s %6d %9s  %s %s" $index $domain [llength $flops] $wire [lindex $flops 0] [lindex $flops end]]
}
close $stream

set stream [open $::env(ECO_CHANGES) w]
foreach inst $new_insts {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $stream "removed $name"
}
foreach name $removed_register_names {
  puts $stream "removed_register $name"
}
close $stream

write_db $::env(ECO_EDITED)
write_def $::env(ECO_EDITED_DEF)
