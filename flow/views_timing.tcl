# Timing model of the block, or its own port arcs, at one mode and corner
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Only this corner's Liberty is loaded. With both corners in one session,
# every arc of the model takes the slow corner's clock to output.
source $::env(VIEWS_PROJECT)/flow/views_liberty.tcl

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The SDC sources its helper and measures the mean arrivals on the tree, from
# the project's root.
set ::clock_tree_built 1
cd $::env(VIEWS_PROJECT)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if { $::env(VIEWS_TASK) == "model" } {
  write_timing_model -library_name haddock_obr_${mode}_$corner -cell_name haddock_obr $::env(VIEWS_OUT)
  exit
}

# Clocks for the model's read-back
# Every clock of both modes rises at 0 with an even duty cycle.
set stream [open $::env(VIEWS_OUT).clocks w]
foreach clock [all_clocks] {
  puts $stream "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports [get_name $clock]\]"
}
close $stream

source $::env(VIEWS_PROJECT)/flow/views_arcs.tcl
write_port_arcs $::env(VIEWS_CLOCKS) $::env(VIEWS_OUT)
