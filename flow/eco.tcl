# Timing ECO on the routed design, by threshold-voltage swaps
#
# An ASAP7 cell's SLVT and RVT twins have the LVT cell's outline and pins, so
# a swap moves no wire and the routing stays as it is. Setup misses take
# faster SLVT cells along their paths, and hold misses slower RVT cells. The final stage loads the three flavors
# (eco.mk), so that its reports and the merged layout know the new cells.
#
# An ECO that sized cells and added buffers, with incremental global and
# detailed routing, was tried twice on routed databases of this design. Its
# detailed routing routed every net again on top of the old wires: 738,000
# violations a third of the way into the first pass on the run 10 database,
# and 851,000 (at 31 GB) on run 14's, where the repair had added 26 cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] timing_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The twins' abstracts join the database's libraries.
foreach lef $::env(ADDITIONAL_LEFS) {
  if { [regexp {asap7sc7p5t_28_(SL|R)_1x_} [file tail $lef]] } {
    read_lef -library $lef
  }
}

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF
# (eco_rc.tcl). Each still gets its own read_spef, or the fast corner's hold
# is a few picoseconds off sign-off's. No wire changes, so the SPEF serves
# after the swaps as well.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}

set timing_report $::env(REPORTS_DIR)/6_1_eco_timing.rpt
file delete $timing_report
obr_report_slack $timing_report "Routed, before the ECO"

# swaps
# A cell is swapped to the named flavor when its master has that twin.
# Sequential cells, clock gates and the clock tree keep their flavor.
proc obr_flavor_twin { inst flavor } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current] || $current == $flavor } {
    return ""
  }
  if { [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} $master] || [string match "*_clk_*" [$inst getName]] } {
    return ""
  }
  set twin $stem$flavor
  if { [[ord::get_db] findMaster $twin] == "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

proc obr_swap { inst twin } {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
}

# The logic cells of a path, from the endpoint back to the launching
# register, which stays as it is.
proc obr_path_cells { path_end } {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst == "NULL" } {
      break
    }
    if { [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      break
    }
    if { $inst ni $cells } {
      lappend cells $inst
    }
  }
  return $cells
}

# setup
# Each round swaps every LVT logic cell on the ECO_SETUP_PATHS worst paths of
# each endpoint that are short of the margin, at the slow corner, in the
# functional mode. A register with a wide fan-in cone, such as a lane's
# head_dead flag, has many paths within a few ps of its worst one: in run 29,
# with the worst path alone, four rounds left all four head_dead flags short
# (-101.5 ps routed, -47.6 ps after 1,240 swaps).
# find_timing_paths takes its slack bound in the library's time unit. Given
# in seconds, as up to run 19, the margins stood at zero.
proc obr_user_time { picoseconds } {
  return [expr { $picoseconds * 1e-12 / [sta::unit_scale time] }]
}

# clock slew
# The sign-off holds every register clock pin to 60 ps at TT, a corner that
# this session does not load. In run 28 a group of frame registers stood at
# 62.1 ps at TT and 90.6 ps at SS behind one clock gate clone. A register
# clock pin at ECO_CLOCK_SLEW ps or more at SS has its driver, a clock gate
# or a tree buffer, take its SLVT twin, which drives the same load faster.
# This comes first, so that the setup and hold rounds see the new clock.
proc obr_clock_twin { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)L$} $master -> stem] } {
    return ""
  }
  set twin ${stem}SL
  if { [[ord::get_db] findMaster $twin] == "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set clock_drivers {}
set clock_pins 0
foreach pin [all_registers -clock_pins] {
  if { [string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [get_property $pin slew_max] < $clock_slew_limit } {
    continue
  }
  incr clock_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { [lsearch -exact $clock_drivers $inst] < 0 } {
      lappend clock_drivers $inst
    }
  }
}
set clock_swaps 0
foreach inst $clock_drivers {
  set twin [obr_clock_twin $inst]
  if { $twin == "" } {
    utl::warn FLW 993 "ECO clock slew: [$inst getName] ([[$inst getMaster] getName]) has no SLVT twin."
    continue
  }
  obr_swap $inst $twin
  incr clock_swaps
}
utl::info FLW 994 "ECO clock slew: $clock_pins register clock pins at $clock_slew_limit ps or more at SS, $clock_swaps of [llength $clock_drivers] drivers to SLVT."

set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_swaps 0
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 \
              -endpoint_path_count $::env(ECO_SETUP_PATHS) -slack_max [obr_user_time $setup_margin] -sort_by_slack]
  set swapped 0
  foreach path_end $ends {
    foreach inst [obr_path_cells $path_end] {
      set twin [obr_flavor_twin $inst SL]
      if { $twin != "" && [string match "*_L" [[$inst getMaster] getName]] } {
        obr_swap $inst $twin
        incr swapped
      }
    }
  }
  incr setup_swaps $swapped
  utl::info FLW 983 "ECO setup round $round: [llength $ends] paths under $setup_margin ps, $swapped cells to SLVT."
  if { $swapped == 0 } {
    break
  }
}

# hold
# Hold is judged in both modes at the fast corner, shift mode with scan_en
# held at its loads but not at the clock gates. Each endpoint short of
# ECO_HOLD_MARGIN takes the slower RVT twin of every LVT logic cell on its
# path whose functional setup slack keeps ECO_HOLD_SETUP_ROOM after the swap.
# A scan input's port path carries no functional path at all.
proc obr_hold_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst == "NULL" || $inst in $cells } {
      continue
    }
    if { [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# read_sdc adds to the constraints in the session, so scan_en is freed at the
# port before shift and at its loads before func.
proc obr_read_mode { mode } {
  set caller_dir [pwd]
  cd $::env(BACKEND_PROJECT)
  if { $mode == "shift" } {
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(BACKEND_SHIFT_SDC)
  } else {
    if { [info commands ::obr_scan_enable_loads] != "" } {
      unset_case_analysis [obr_scan_enable_loads]
    }
    read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  }
  cd $caller_dir
  set_propagated_clock [all_clocks]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_room $::env(ECO_HOLD_SETUP_ROOM)
set picoseconds [expr { [sta::unit_scale time] / 1e-12 }]
set hold_swaps 0
foreach mode {func shift} {
  for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
    obr_read_mode $mode
    set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [obr_user_time $hold_margin] -sort_by_slack]
    set candidates {}
    foreach path_end $ends {
      foreach inst [obr_hold_cells $path_end] {
        if { [string match "*_L" [[$inst getMaster] getName]] && [obr_flavor_twin $inst R] != "" && $inst ni $candidates } {
          lappend candidates $inst
        }
      }
    }
    set worst [expr { [llength $ends] ? [[lindex $ends 0] slack] * 1e12 : "none" }]
    obr_read_mode func
    set swapped 0
    foreach inst $candidates {
      set outputs [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
      set pin [get_pins [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && $slack * $picoseconds <= $setup_room } {
        continue
      }
      obr_swap $inst [obr_flavor_twin $inst R]
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && $slack * $picoseconds < $setup_room / 2.0 } {
        obr_swap $inst [regsub {_R$} [[$inst getMaster] getName] _L]
        continue
      }
      incr swapped
    }
    incr hold_swaps $swapped
    utl::info FLW 984 "ECO $mode hold round $round: [llength $ends] endpoints under $hold_margin ps (worst $worst ps), $swapped of [llength $candidates] path cells to RVT."
    if { $swapped == 0 } {
      break
    }
  }
}
obr_read_mode func

# slew
# A hold cell that the clock stage put at a register's output can drive a long
# wire, and global routing's estimate of such a wire stays under the routed
# one: in run 19, hold10109 drove 40 um into bank 3's low macro input with
# 12.2 fF of wire at global route and 17.4 fF routed, 243 ps of slew at SS
# against 340 ps over the library's 320 ps. The global-route repair, at 15% of
# margin, left it. Each net whose slew at SS passes ECO_SLEW_LIMIT takes the
# next faster flavor of its driver (RVT to LVT, LVT to SLVT), which keeps the
# outline and the wires. A swap that leaves the driver's output under
# ECO_HOLD_MARGIN of hold slack in either mode is undone.
proc obr_slew_pins { limit } {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line == "" || $line == "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name] } {
      utl::error FLW 989 "ECO slew: unparsed line in the slew report: $line"
    }
    if { $name ni $pins } {
      lappend pins $name
    }
  }
  return $pins
}

proc obr_faster_twin { inst } {
  set master [[$inst getMaster] getName]
  if { [string match "*_R" $master] } {
    return [obr_flavor_twin $inst L]
  }
  if { [string match "*_L" $master] } {
    return [obr_flavor_twin $inst SL]
  }
  return ""
}

proc obr_driver_inst { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    return "NULL"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 } {
    return "NULL"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return "NULL"
  }
  return [sta::sta_to_db_inst [[lindex $driver 0] instance]]
}

proc obr_output_pin { inst } {
  set outputs [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  return [get_pins [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]]
}

proc obr_hold_slack { inst } {
  set slack [get_property [obr_output_pin $inst] slack_min]
  if { ![string is double -strict $slack] } {
    return 1e9
  }
  return [expr { $slack * [sta::unit_scale time] / 1e-12 }]
}

set slew_limit $::env(ECO_SLEW_LIMIT)
set over [obr_slew_pins [obr_user_time $slew_limit]]
set drivers {}
foreach name $over {
  set inst [obr_driver_inst $name]
  if { $inst != "NULL" && $inst ni $drivers } {
    lappend drivers $inst
  }
}
set slew_swaps {}
set before [dict create]
foreach inst $drivers {
  set twin [obr_faster_twin $inst]
  if { $twin == "" } {
    utl::warn FLW 990 "ECO slew: [$inst getName] ([[$inst getMaster] getName]) has no faster twin."
    continue
  }
  dict set before $inst [list [[$inst getMaster] getName] [obr_hold_slack $inst]]
  obr_swap $inst $twin
  lappend slew_swaps $inst
}
set undone {}
foreach mode {func shift} {
  obr_read_mode $mode
  foreach inst $slew_swaps {
    if { $inst in $undone } {
      continue
    }
    set slack [obr_hold_slack $inst]
    lassign [dict get $before $inst] master func_slack
    if { $slack < $hold_margin && ($mode == "shift" || $slack < $func_slack) } {
      utl::warn FLW 991 "ECO slew: [$inst getName] keeps $master for $mode hold ([format %.1f $slack] ps)."
      obr_swap $inst $master
      lappend undone $inst
    }
  }
}
obr_read_mode func
set left [obr_slew_pins [obr_user_time $slew_limit]]
utl::info FLW 988 "ECO slew: [llength $over] pins over $slew_limit ps on [llength $drivers] nets, [expr { [llength $slew_swaps] - [llength $undone] }] drivers to a faster flavor, [llength $undone] kept for hold, [llength $left] pins still over."
foreach name $left {
  utl::warn FLW 992 "ECO slew: $name is still over $slew_limit ps."
}
utl::info FLW 987 "ECO: $setup_swaps cells to SLVT on setup paths, $hold_swaps cells to RVT on hold paths."

obr_report_slack $timing_report "Routed, after the ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
