# Netlist, parasitics and constraints of one mode read back into OpenROAD
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $platform/asap7_tech_1x_201209.lef
foreach flavor $::env(VIEWS_FLAVORS) {
  read_lef -library $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef -library $platform/fakeram_256x128.lef
read_lef -library $platform/fakeram7_64x28.lef
source $::env(VIEWS_PROJECT)/flow/views_liberty.tcl

read_verilog $::env(VIEWS_NETLIST)
link_design haddock_obr
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
cd $::env(VIEWS_PROJECT)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
puts "Worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts "NETLIST_CHECK PASS"
