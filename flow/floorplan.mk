# Floorplan, pins, power grid and global placement settings

FLOOR_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# outline, from the first full synthesis with scan flops (54,221 cells)
export FLOOR_CELL_AREA   = 8830
export FLOOR_UTILIZATION = 54
export FLOOR_ASPECT      = 1.5
export FLOOR_MARGIN      = 2.16
export PRE_FLOORPLAN_TCL = $(FLOOR_DIR)/floorplan.tcl

# macros
export FLOOR_BANK_OFFSET   = 34
export FLOOR_SOUTH_BAND    = 24
export FLOOR_PIN_CHANNEL   = 12
export MACRO_PLACEMENT_TCL = $(FLOOR_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# pins
# Every signal pin is placed from the plan, which holds release 1.0's pins.
# The floorplan check holds the pins to the layers below.
export PIN_PLAN       = $(FLOOR_DIR)/pin_plan.csv
export IO_CONSTRAINTS = $(FLOOR_DIR)/pins.tcl
export IO_PLACER_H    = M4
export IO_PLACER_V    = M5

# Clock domain of each scan chain, scan_in[0] and scan_out[0] first, as in
# release 1.0, so that every scan port keeps its clock
export SCAN_PORT_DOMAINS = rxclk2 rxclk1 rxclk0 core_clk rxclk3 rxclk0 cfg_clk \
                           core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk

# power grid
export PDN_TCL = $(FLOOR_DIR)/pdn.tcl

# global placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOOR_DIR)/place_stream.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOOR_DIR)/place_stream_release.tcl
