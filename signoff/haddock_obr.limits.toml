# Haddock-OBR limits of the specification
# Times are in ns here and in ps in the SDC.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed cells. The bar is twice that, because
# synthesis settings alone move the count by half.
cells = 100000

# core_clk and cfg_clk come from one chip tree, 2:1, and are timed together.
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x28 = 1.0

[timing]
# Every Gray pointer bus, and so every crossing bound, is at most 600 ps.
max_delay_ns = 0.6

# Functional mode. Setup uncertainty is 3% of each period, hold 8 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.88234
uncertainty_ns = [0.008, 0.05647]

# 781.25 MHz at +100 ppm
[[timing.clock]]
name = ["rxclk0", "rxclk1", "rxclk2", "rxclk3"]
modes = ["func"]
period_ns = 1.27987
uncertainty_ns = [0.008, 0.03839]

# Scan shift at 200 MHz on all six clocks.
[[timing.clock]]
name = ["core_clk", "cfg_clk", "rxclk0", "rxclk1", "rxclk2", "rxclk3"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Lanes, west edge: valid 512 ps max after rxclk, held 60 ps min.
[[timing.port]]
name = ["rx*_data*", "rx*_valid"]
modes = ["func", "shift"]
input_ns = [0.06, 0.512]

# Stream, east edge: output delay 518 ps max, -20 ps min. The same window
# holds tready, which crosses the same distance from the neighbor.
[[timing.port]]
name = ["m_axis_t*"]
modes = ["func", "shift"]
input_ns = [-0.02, 0.518]
output_ns = [-0.02, 0.518]

# AXI4-Lite, north edge: 900 ps in and out, 40 ps min.
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "shift"]
input_ns = [0.04, 0.9]
output_ns = [0.04, 0.9]

# Scan ports in shift: 40% of the 5 ns period outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port: a mid-size LVT driver and the load of a near repeater.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained lane traffic accepted into the buffer, in Gb/s.
[[goal]]
figure = "bench_throughput_gbps"
min = 200.0

# Outline fixed at RTL freeze: 241.65 x 162.27 um, from 54% starting
# utilization of the first full synthesis, 1.5:1 with the lanes on a short edge.
[[goal]]
figure = "die_area_um2"
max = 39215.0
