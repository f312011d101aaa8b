# Haddock-OBR scan shift mode (ps, fF)

# Clocks
# All six clocks shift at 200 MHz from one tester edge.
foreach clock {core_clk cfg_clk rxclk0 rxclk1 rxclk2 rxclk3} {
  create_clock -name $clock -period 5000 [get_ports $clock]
}
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Both are held high for the whole of shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/haddock_obr_common.sdc

# Scan ports
# Each chain keeps to one clock domain. The chains are timed against core_clk
# here because every clock shares one waveform in this mode.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
