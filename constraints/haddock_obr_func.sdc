# Haddock-OBR functional mode (ps, fF)

# Core and register clocks
# cfg_clk comes from the same chip tree as core_clk at half the rate. Its
# rising edges line up with every second core_clk edge, and the pair is timed
# as one synchronous system.
create_clock -name core_clk -period 941.17 -waveform {0 470.585} [get_ports core_clk]
create_clock -name cfg_clk -period 1882.34 -waveform {0 941.17} [get_ports cfg_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 56.47 [get_clocks cfg_clk]

# Lane clocks
# 781.25 MHz at +100 ppm. Each is asynchronous to every other clock, and every
# path between them is bounded in the shared constraints.
foreach lane {0 1 2 3} {
  create_clock -name rxclk$lane -period 1279.87 [get_ports rxclk$lane]
  set_clock_uncertainty -setup 38.40 [get_clocks rxclk$lane]
}

set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Both are held low in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/haddock_obr_common.sdc
