# Haddock-OBR constraints shared by both modes, sourced after the clocks

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both memories have only a typical view, so they get twice the derate.
foreach macro {fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# Lanes, west
foreach lane {0 1 2 3} {
  set lane_outside [at_mean_arrival rxclk$lane]
  set lane_inputs [get_ports "rx${lane}_data* rx${lane}_valid"]
  set_input_delay {*}$lane_outside -max 512 $lane_inputs
  set_input_delay {*}$lane_outside -min 60 $lane_inputs
}

# Stream master, east
# m_axis_tready comes from the same far neighbor as the data goes to, so it
# gets the same window.
set stream_outside [at_mean_arrival core_clk]
set_input_delay {*}$stream_outside -max 518 [get_ports m_axis_tready]
set_input_delay {*}$stream_outside -min -20 [get_ports m_axis_tready]
set_output_delay {*}$stream_outside -max 518 [get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$stream_outside -min -20 [get_ports m_axis_t* -filter "direction == output"]

# AXI4-Lite slave, north
set register_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$register_outside -max 900 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$register_outside -min 40 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$register_outside -max 900 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$register_outside -min 40 [get_ports s_axil_* -filter "direction == output"]

# Lane crossings
# Every path between a lane clock and core_clk starts at a Gray pointer or an
# elastic buffer entry. Each gets a 600 ps bound on its datapath alone, which
# is the limit of the specification for every Gray bus, and no hold check,
# because the two clocks have no fixed phase.
foreach lane {0 1 2 3} {
  set write_pointer [get_cells u_lane$lane.write_code*]
  set write_sync [get_cells u_lane$lane.u_write_sync.stage1*]
  set read_pointer [get_cells u_lane$lane.read_code*]
  set read_sync [get_cells u_lane$lane.u_read_sync.stage1*]
  set entries [get_cells u_lane$lane.g_entry*.word*]
  set head [get_cells [list u_lane$lane.head_word* u_lane$lane.head_dead*]]

  # Gray write pointer into its first core_clk synchronizer stage
  set_max_delay 600 -ignore_clock_latency -from $write_pointer -to $write_sync
  # Gray write pointer, no hold check across unrelated clocks
  set_false_path -hold -from $write_pointer -to $write_sync

  # Gray read pointer into its first lane clock synchronizer stage
  set_max_delay 600 -ignore_clock_latency -from $read_pointer -to $read_sync
  # Gray read pointer, no hold check across unrelated clocks
  set_false_path -hold -from $read_pointer -to $read_sync

  # Buffer entries through the read mux into the head register and the
  # dead-marker flag beside it. An entry is written at the lane edge that also
  # moves the write pointer, and the head register samples it at the edge
  # where the second synchronizer stage shows that pointer, so the 600 ps bound
  # leaves it at least one core period less 600 ps to settle. It stays
  # unchanged until the read pointer frees it.
  set_max_delay 600 -ignore_clock_latency -from $entries -to $head
  # Buffer entries, no hold check across unrelated clocks
  set_false_path -hold -from $entries -to $head
}

# Reset pins
# The pins are asynchronous. Each clears the synchronizers of the domains that
# it clears, and a lane reset enters the lane's read side at the data input
# of a two-flop synchronizer. The pins get the crossing bound and no hold
# check.
set reset_pins [get_ports {rst_core_n rst_cfg_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
# Lane reset pins, launched from core_clk
# A lane reset pin reaches the data input of the read side's first stage, and
# without a launching clock the timer leaves that endpoint unconstrained. The
# bound below still sets the required time.
set_input_delay 0 -clock core_clk [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
# Reset pins, bounded like a crossing
set_max_delay 600 -ignore_clock_latency -from $reset_pins
# Reset pins, no hold check on an asynchronous input
set_false_path -hold -from $reset_pins
