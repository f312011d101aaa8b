# Timing ECO on the routed design, with extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] timing_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# Each still gets its own read_spef, or the fast corner's hold is a few
# picoseconds off sign-off's.
proc obr_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
obr_extract 6_1_eco_before

set timing_report $::env(REPORTS_DIR)/6_1_eco_timing.rpt
file delete $timing_report
obr_report_slack $timing_report "Routed, before the ECO"
set before_cells [llength [$block getInsts]]

# Every cell that is there now keeps its place, and only new and resized
# cells move in the legalization.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

global_route -start_incremental

# Sign-off extracts its own parasitics, so the repair keeps a few
# picoseconds in hand on both sides. Buffer removal crashed in this repair on
# the routed design (stack overflow in the slew estimate of UnbufferMove),
# so the setup moves are sizing, pin swaps and new buffers.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -sequence "sizeup,swap,buffer" -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rip-up
# The wires of every net on a new, resized or moved cell go. So do those of
# the cells within a micron of such a cell: a new neighbor can take the only
# access point of an untouched pin, and the router then stops (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend changed $inst
  }
}
set bin [expr { 5 * $dbu }]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for { set column [expr { [$box xMin] / $bin }] } { $column <= [$box xMax] / $bin } { incr column } {
    dict lappend bins "$column [expr { [$box yMin] / $bin }]" $inst
  }
}
set margin $dbu
set near {}
foreach inst $changed {
  dict set near [$inst getName] $inst
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  for { set column [expr { $x0 / $bin }] } { $column <= $x1 / $bin } { incr column } {
    for { set row [expr { $y0 / $bin }] } { $row <= $y1 / $bin } { incr row } {
      if { ![dict exists $bins "$column $row"] } {
        continue
      }
      foreach other [dict get $bins "$column $row"] {
        set other_box [$other getBBox]
        if { [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1 } {
          dict set near [$other getName] $other
        }
      }
    }
  }
}
set touched {}
dict for {name inst} $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "ECO: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added,\
  [llength $changed] new, resized or moved, [dict size $touched] nets to route again."

global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1 {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 981 "The ECO left unrouted nets."
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

obr_extract 6_1_eco_after
obr_report_slack $timing_report "Routed, after the ECO"
utl::info FLW 982 "ECO: [expr { [llength [$block getInsts]] - $before_cells }] cells more than before, fill included."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
