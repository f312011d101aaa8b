# Pin sides, read by place_pins after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# lanes on the west, lane 0 at the north end
#
# The lanes keep to the middle of the edge, so that their elastic buffers sit close
# together. Every lane's read pointer depends on all four head words through the deskew,
# within the 600 ps bound of the crossing.
set band [expr { $::env(FLOOR_LANE_SPAN) / 4.0 }]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set top [expr { ($die_height + $::env(FLOOR_LANE_SPAN)) / 2.0 - $lane * $band }]
  set bottom [expr { $top - $band }]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $bottom $top] \
    -pin_names [get_ports "rx${lane}_* rxclk${lane} rst_rx${lane}_n"]
}

# stream on the east
set_io_pin_constraint -region right:* -pin_names [get_ports m_axis_*]

# clocks at the middle of the north edge, the rest of the north edge for the register port and test
set middle [expr { $die_width / 2.0 }]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr { $middle - 5.0 }] [expr { $middle + 5.0 }]] \
  -pin_names [get_ports {core_clk cfg_clk}]
set_io_pin_constraint -region top:* \
  -pin_names [get_ports {rst_core_n rst_cfg_n s_axil_* scan_en test_mode scan_in* scan_out*}]
