# Macro clocks, cfg_clk padding and timing repair, sourced after clock_tree_synthesis

source [file join [file dirname [info script]] timing_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register leaves of one tree, as {net x y} with the driver's place. The walk
# follows buffers only, so leaves behind a clock gate are never chosen.
proc obr_leaf_nets { net } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match BUF* $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" && [regexp {^(SDF|DFF)} $master] } {
        incr flops
      }
    }
    if { $flops && $driver != "NULL" } {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

proc obr_mean_insertion { clock_name } {
  set clock [get_clocks $clock_name]
  set origin [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set total [expr { $total + $arrival - $origin }]
      incr count
    }
  }
  return [expr { $count ? $total / $count * [sta::unit_scale time] / 1e-12 : 0.0 }]
}

# The point 2 um inside the core nearest a pin, in microns
proc obr_inside_core { box } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr { 2 * $dbu }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { max([$core xMin] + $inset, min($x, [$core xMax] - $inset)) }]
  set y [expr { max([$core yMin] + $inset, min($y, [$core yMax] - $inset)) }]
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# register trees
# The tree builder puts a clock's gates and its free registers on two trees
# and joins them with one more buffer on the register side. Behind their
# gates the gated registers then came 30 ps before the free ones on core_clk,
# so that buffer comes out for the clocks named here.
# remove_buffers with no instance strips every buffer, the trees too, so it
# is called only on a buffer found by name.
foreach port $::env(BACKEND_DIRECT_REGS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if { [string match clkbuf_regs_* $name] && [llength [get_cells -quiet $name]] == 1 } {
      remove_buffers [get_cells $name]
      utl::info FLW 949 "Register tree of $port joined to the port net, $name removed."
    }
  }
}

# root buffers
# The port's driver is a small buffer, and on the wire to the tree's first
# buffer in the middle of the die it took 85 ps. Each clock gets a buffer just
# inside the core at its pin. The tree builder does not start from a net
# behind a buffer, so this comes after the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set root_cell $::env(BACKEND_ROOT_BUFFER)
foreach port $clock_ports {
  if { [info exists ::env(BACKEND_OWN_TREE)] && $port in $::env(BACKEND_OWN_TREE) } {
    continue
  }
  set bterm [$block findBTerm $port]
  lassign [obr_inside_core [$bterm getBBox]] x y
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $root_cell -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_root_net
}

# macros onto the register trees
# Each macro clock pin joins the leaf whose driver is nearest, which in the
# bank channels is the leaf of the bank's own write and read registers.
set leaves {}
set macro_buffer [[ord::get_db] findMaster $::env(BACKEND_MACRO_CLOCK_BUFFER)]
foreach entry $::obr_macro_clocks {
  lassign $entry inst_name pin_name net_name
  if { ![dict exists $leaves $net_name] } {
    dict set leaves $net_name [obr_leaf_nets [$block findNet $net_name]]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 942 "No register leaf of $net_name for $inst_name/$pin_name."
  }

  # A macro clock pin loads a leaf as much as a dozen flops, and on the leaf
  # itself it came 60 ps after them. It gets a buffer of its own beside the
  # leaf's, fed from the same net, so that it lands with the leaf's flops. At
  # the macro's pin the buffer's input wire slowed every leaf of that net by
  # up to 100 ps.
  set leaf_driver {}
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer ${inst_name}_clkbuf]
  set net [odb::dbNet_create $block ${inst_name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x [expr { $leaf_y + 270 * $dbu / 1000 }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 [format "%s/%s buffered from %s beside the driver of leaf %s, %.1f um away" \
    $inst_name $pin_name [$parent getName] [$best getName] [expr { $best_distance / double($dbu) }]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# cfg_clk padding
# cfg_clk's tree is short, and the pair is timed as one synchronous system,
# so each picosecond between their mean arrivals comes off the 2:1 paths.
# Buffers go in at the cfg_clk port until its mean lands within
# BACKEND_CFG_MATCH of core_clk's.
set match $::env(BACKEND_CFG_MATCH)
set pad_cell $::env(BACKEND_CFG_PAD_BUFFER)
set cfg_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks cfg_clk] sources] 0]]]
set port_box [$cfg_port getBBox]
set pad_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set pad_y [expr { [[$block getCoreArea] yMax] / double($dbu) - 3.0 }]
set core_mean [obr_mean_insertion core_clk]
set cfg_mean [obr_mean_insertion cfg_clk]
set pads 0
utl::info FLW 944 [format "Mean insertion before padding: core_clk %.1f ps, cfg_clk %.1f ps." $core_mean $cfg_mean]
while { $core_mean - $cfg_mean > $match && $pads < 40 } {
  insert_buffer -net [[$cfg_port getNet] getName] -buffer_cell $pad_cell -location [list $pad_x $pad_y] \
    -buffer_name cfg_clk_pad -net_name cfg_clk_pad_net
  incr pads
  estimate_parasitics -placement
  set cfg_mean [obr_mean_insertion cfg_clk]
}
utl::info FLW 945 [format "cfg_clk padded with %d %s, mean insertion %.1f ps against core_clk %.1f ps." \
  $pads $pad_cell $cfg_mean $core_mean]
if { abs($core_mean - $cfg_mean) > $match } {
  utl::warn FLW 947 [format "cfg_clk is still %.1f ps from core_clk after padding." [expr { $core_mean - $cfg_mean }]]
}

# own trees, balanced once their buffers are legal
if { [info exists ::env(BACKEND_OWN_TREE)] && $::env(BACKEND_OWN_TREE) != "" } {
  foreach own_clock $::env(BACKEND_OWN_TREE) {
    obr_balance [$block findInst ${own_clock}_root] $::env(BACKEND_TREE_ROUNDS) $::env(BACKEND_TREE_TOLERANCE)
  }
  detailed_placement
  estimate_parasitics -placement
}

# macro clock buffers
# Each macro of an own tree has a clock buffer one level up the tree, so that
# it is clocked early for its input hold. Left at one size, the earliest macro
# set core_clk's skew 3 ps over the clock report's 80 ps limit in run 18. Each
# buffer now steps down its ladder, and at the slowest size moves one level
# down the tree, until its macro lands at most BACKEND_MACRO_SKEW before the
# latest register at either corner. It steps up again when it lands more than
# BACKEND_MACRO_BAND later than that, to keep the hold that an early clock
# gives. Both corners are loaded, so the late arrival is the slow corner's and
# the early one the fast corner's.
proc obr_insertion { pin early } {
  set kind [expr { $early ? "arrival_min_rise" : "arrival_max_rise" }]
  set clock [lindex [get_property $pin clocks] 0]
  set source [lindex [get_property $clock sources] 0]
  return [expr { ([get_property $pin $kind] - [get_property $source $kind]) * [sta::unit_scale time] / 1e-12 }]
}

proc obr_fit_macro_clocks { own_clock } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder [split $::env(BACKEND_MACRO_LADDER) ,]
  set limit $::env(BACKEND_MACRO_SKEW)
  set band $::env(BACKEND_MACRO_BAND)
  set buffers [lmap inst [$block getInsts] { expr { [string match ${own_clock}_macro_* [$inst getName]] ? $inst : [continue] } }]
  set lowered {}
  set floors {}
  set rewired 1
  for { set round 0 } { $round < 12 } { incr round } {
    # A size swap keeps every wire, so only a move to another net needs new parasitics.
    if { $rewired } {
      estimate_parasitics -placement
      set rewired 0
    }
    set latest {0 0}
    foreach pin [all_registers -clock [get_clocks $own_clock] -clock_pins] {
      if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        set latest [list [expr { max([lindex $latest 0], [obr_insertion $pin 0]) }] \
                         [expr { max([lindex $latest 1], [obr_insertion $pin 1]) }]]
      }
    }
    set moves 0
    set lines {}
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      set macro_pin [lindex [lmap iterm [[$output getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
      set pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
      set lead [expr { max([lindex $latest 0] - [obr_insertion $pin 0], [lindex $latest 1] - [obr_insertion $pin 1]) }]
      set master [[$buffer getMaster] getName]
      set step [lsearch -exact $ladder $master]
      lappend lines [format "%s %s %.1f ps" [$buffer getName] $master $lead]
      # A buffer that had to slow down never speeds up again, so the rounds end.
      if { $lead > $limit && $step < [llength $ladder] - 1 } {
        $buffer swapMaster [$db findMaster [lindex $ladder [expr { $step + 1 }]]]
        dict set floors $buffer 1
        incr moves
      } elseif { $lead > $limit && $buffer ni $lowered } {
        # one level down: beside the tree cell whose input net feeds the buffer
        set input [[$buffer findITerm A] getNet]
        lassign [$buffer getLocation] buffer_x buffer_y
        set cell ""
        set distance {}
        foreach iterm [$input getITerms] {
          set inst [$iterm getInst]
          if { [$iterm isInputSignal] && $inst != $buffer && [string match ${own_clock}_tree* [$inst getName]] } {
            lassign [$inst getLocation] x y
            set gap [expr { abs($x - $buffer_x) + abs($y - $buffer_y) }]
            if { $distance == {} || $gap < $distance } {
              set cell $inst
              set distance $gap
            }
          }
        }
        if { $cell == "" } {
          utl::warn FLW 951 "[$buffer getName] has no tree cell beside it to move below."
          lappend lowered $buffer
          continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$cell findITerm Y] getNet]
        $buffer swapMaster [$db findMaster [lindex $ladder 0]]
        lappend lowered $buffer
        dict unset floors $buffer
        set rewired 1
        incr moves
      } elseif { $lead < $limit - $band && $step > 0 && ![dict exists $floors $buffer] } {
        $buffer swapMaster [$db findMaster [lindex $ladder [expr { $step - 1 }]]]
        incr moves
      }
    }
    utl::info FLW 952 [format "$own_clock macro clocks, round %d: latest register %.1f ps slow, %.1f ps fast, %d buffers changed." \
      $round {*}$latest $moves]
    if { $moves == 0 } {
      break
    }
  }
  foreach line $lines {
    utl::info FLW 953 "Macro clock buffer $line before the latest register."
  }
}

if { [info exists ::env(BACKEND_OWN_TREE)] && $::env(BACKEND_OWN_TREE) != "" } {
  foreach own_clock $::env(BACKEND_OWN_TREE) {
    obr_fit_macro_clocks $own_clock
  }
  detailed_placement
  estimate_parasitics -placement
}

# scan order
source [file join [file dirname [info script]] scan_order.tcl]

# constraints after the tree
# The port budgets in the SDC count from the mean arrival at the registers,
# so it is read again now that the tree exists. Its shared part is sourced by
# a path from the project's root.
proc obr_read_sdc { file } {
  set caller_dir [pwd]
  cd $::env(BACKEND_PROJECT)
  read_sdc $file
  cd $caller_dir
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
obr_read_sdc $::env(BACKEND_SDC)

# repair
set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
file delete $timing_report
obr_report_slack $timing_report "Before repair"

# hold cells
# The bank inputs need about 50 ps of hold at every corner, and the delay
# cells give that in a fraction of the area of a chain of buffers, but the
# platform bars them with every other xp cell. Most scan inputs between
# neighboring leaves of the tree lack only a few picoseconds of the margin,
# and in run 27 each of about 1,200 got an HB4xp67 (30 ps at FF) for it. So
# HB4xp67 repairs to within hold_step of the margin, and HB1xp67 (10 ps, 57%
# of the area) closes the rest.
set hold_step 9
set hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin [expr { $hold_margin - $hold_step }] \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

obr_report_slack $timing_report "After repair"

# shift-mode hold
# The functional constraints hold scan_en and test_mode at 0, so the repair
# above never sees a scan port, whose shift-mode path reaches the first flop
# of a chain. Hold is repaired once more under the shift constraints, and the
# functional ones are read back for the later stages.
# read_sdc adds to the constraints in the session, so scan_en is freed at the
# port before shift and at its loads after it. Left behind, the loads' case
# analysis went into 4_cts.sdc and every later stage's functional timing.
unset_case_analysis [get_ports scan_en]
obr_read_sdc $::env(BACKEND_SHIFT_SDC)
obr_report_slack $timing_report "Shift mode, before its hold repair"
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
unset_case_analysis [obr_scan_enable_loads]
obr_read_sdc $::env(BACKEND_SDC)
obr_report_slack $timing_report "Functional mode, after the shift-mode hold repair"
