# Flow checks on the placed design, one mode a session
source [file join [file dirname [file normalize [info script]]] lib.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set mode $::env(CHECK_MODE)
obr::watch_queries
obr::watch_exceptions
read_sdc constraints/haddock_obr_$mode.sdc

obr::check_queries $mode
obr::check_crossing_bounds $mode {core_clk cfg_clk}
obr::count_exception_paths $mode $::env(OBJECTS_DIR)/exception_paths_$mode.txt

# OpenSTA passes no clock through a clock gate whose test enable is held
# high, so the registers behind the gates look unclocked in shift. Sign-off
# times them, and here only the functional mode is held to this check.
if { $mode == "func" } {
  obr::check_timing_setup $mode
}

# The last mode also judges what needs every mode, and the layout.
if { $mode == "shift" } {
  obr::check_exception_paths [list $::env(OBJECTS_DIR)/exception_paths_func.txt $::env(OBJECTS_DIR)/exception_paths_shift.txt]
  obr::check_macros
  obr::check_supplies
}

obr::finish
