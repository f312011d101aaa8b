# Timing ECO on the routed design, by threshold-voltage swaps
#
# An ASAP7 cell's SLVT and RVT twins have the LVT cell's outline and pins, so
# a swap moves no wire and the routing stays as it is. Setup misses take
# faster SLVT cells along their paths. Hold misses of the scan inputs take
# slower RVT cells on the port paths. The final stage loads the three flavors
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

# core_clk skew
# The macro clock buffers of the own tree come early on purpose, for the
# macros' input hold. When the earliest of them sets core_clk's skew over
# ECO_CLOCK_SKEW, that buffer takes its slower RVT twin, which moves no wire.
# This runs before the setup rounds, which then see the later macro clock.
# Both corners are loaded, so the arrivals are the slow corner's.
set core_source [lindex [get_property [get_clocks core_clk] sources] 0]
set picoseconds [expr { [sta::unit_scale time] / 1e-12 }]
set skew_limit $::env(ECO_CLOCK_SKEW)
set skew_swaps 0
for { set step 0 } { $step < 8 } { incr step } {
  set earliest ""
  set low 1e30
  set high -1e30
  foreach pin [all_registers -clock_pins] {
    if { "core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      continue
    }
    set insertion [expr { ([get_property $pin arrival_max_rise] - [get_property $core_source arrival_max_rise]) * $picoseconds }]
    set high [expr { max($high, $insertion) }]
    if { $insertion < $low } {
      set low $insertion
      set earliest $pin
    }
  }
  set skew [expr { $high - $low }]
  utl::info FLW 985 [format "ECO core_clk skew %.1f ps, earliest %.1f ps at %s." $skew $low [get_full_name $earliest]]
  if { $skew <= $skew_limit } {
    break
  }
  set net [sta::sta_to_db_net [get_net -of_objects $earliest]]
  set buffer [[$net getFirstOutput] getInst]
  set master [[$buffer getMaster] getName]
  if { ![string match "core_clk_macro_*" [$buffer getName]] || ![regexp {^(BUF.*_ASAP7_75t_)L$} $master -> stem] } {
    utl::warn FLW 986 "ECO: the earliest core_clk sink is not behind an LVT macro clock buffer, so the skew stays."
    break
  }
  obr_swap $buffer ${stem}R
  incr skew_swaps
}

# setup
# Each round swaps every LVT logic cell on the worst path of each endpoint
# that is short of the margin, at the slow corner, in the functional mode.
set setup_margin [expr { $::env(ECO_SETUP_MARGIN) * 1e-12 }]
set setup_swaps 0
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $setup_margin -sort_by_slack]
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
  utl::info FLW 983 "ECO setup round $round: [llength $ends] endpoints under [expr { $setup_margin * 1e12 }] ps, $swapped cells to SLVT."
  if { $swapped == 0 } {
    break
  }
}

# shift-mode hold
# The functional constraints hold scan_en and test_mode at 0, so a scan
# input's path to the first flop of its chain is timed only in shift mode.
# The timer here passes no clock through a clock gate whose test enable is
# held at 1, which is the case in shift mode, so the registers behind gates,
# and the mean arrival that the port budgets count from, differ from
# sign-off's, where run 14 missed hold by up to 5.5 ps at three scan inputs.
# The port buffer, the test-mode gate and any buffer between them and the
# first flop of each chain carry no functional path, and each takes its
# slower RVT twin on all 16 inputs.
set hold_swaps 0
foreach bterm [$block getBTerms] {
  if { ![string match "scan_in*" [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  for { set step 0 } { $step < 20 && $net != "NULL" } { incr step } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set twin [obr_flavor_twin $inst R]
    if { $twin == "" } {
      break
    }
    obr_swap $inst $twin
    incr hold_swaps
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}
utl::info FLW 984 "ECO: $setup_swaps cells to SLVT on setup paths, $hold_swaps cells to RVT on the scan inputs, $skew_swaps macro clock buffers to RVT."

obr_report_slack $timing_report "Routed, after the ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
