# Pin placement step without place_pins
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_skip_io.odb 2_floorplan.sdc

# The floorplan fixes every signal pin from the plan. place_pins would leave
# FIRM pins alone, but it aborts on an assertion when a region constraint
# names a fixed pin, and it would quietly place any pin that came loose. So
# this step only checks the pins and passes the database on.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED} } {
    utl::error FLW 908 "[$bterm getName] is not fixed, so the floorplan did not place it from the plan."
  }
  incr count
}
utl::info FLW 909 "$count signal pins fixed from the floorplan, place_pins skipped."

orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
