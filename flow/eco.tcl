# Timing ECO on the routed design, with extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] timing_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# net names
# insert_buffer numbers the buffer and its net alike, so the clock tree's
# root, padding and fan-out buffers left nets named as instances, which no
# Verilog netlist can hold. Those nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 961 "$renamed nets renamed that had an instance's name."

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# Each still gets its own read_spef, or the fast corner's hold is a few
# picoseconds off sign-off's.
proc obr_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
obr_extract

set timing_report $::env(REPORTS_DIR)/5_2_eco_timing.rpt
file delete $timing_report
obr_report_slack $timing_report "Routed, before the ECO"

# Every cell that is there now keeps its place, and only new and resized
# cells move in the legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The delay cells serve hold here as after the tree.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

global_route -start_incremental

# Sign-off extracts its own parasitics, so the repair keeps a few
# picoseconds in hand on both sides.
# Buffer removal crashed in this repair (stack overflow in the slew
# estimate of UnbufferMove), so the moves are sizing, pin swaps and buffers.
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "sizeup,swap,buffer" -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -verbose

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

# The wires of every net that touches a new, resized or moved cell are
# destroyed, so that the router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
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
utl::info FLW 960 "ECO: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added, [dict size $touched] nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1

obr_extract
obr_report_slack $timing_report "Routed, after the ECO"

# fill
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
