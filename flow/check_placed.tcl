# Flow checks on the placed design, one mode a session
source [file join [file dirname [file normalize [info script]]] lib.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set mode $::env(CHECK_MODE)
obr::watch_queries
obr::watch_exceptions
read_sdc $::env(CHECK_SDC)

obr::check_queries $mode
obr::check_crossing_bounds $mode {core_clk cfg_clk}
obr::count_exception_paths $mode $::env(OBJECTS_DIR)/exception_paths_$mode.txt
obr::check_timing_setup $mode

# The last mode also judges what needs every mode, and the layout.
if { $mode == "shift" } {
  obr::check_exception_paths [list $::env(OBJECTS_DIR)/exception_paths_func.txt $::env(OBJECTS_DIR)/exception_paths_shift.txt]
  obr::check_macros
  obr::check_supplies
}

obr::finish
