# Clock tree, routing and final views

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# clock tree
# Clock gates drive their registers directly (cts.tcl), so the tree builder
# sees flops and gates at one level. One buffer type through the whole tree
# keeps the branches' delays alike.
export PRE_CTS_TCL  = $(BACKEND_DIR)/cts.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/cts_finish.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -repair_clock_nets
export BACKEND_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export BACKEND_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export BACKEND_DIRECT_REGS    = core_clk
export BACKEND_GATE_SINKS     = 24
export BACKEND_GATE_SMALL     = ICGx2_ASAP7_75t_L
export BACKEND_GATE_LARGE     = ICGx4_ASAP7_75t_L
export BACKEND_FANOUT_LIMIT   = 24
export BACKEND_FANOUT_BUFFER  = BUFx4f_ASAP7_75t_L
export BACKEND_CFG_MATCH      = 15
export BACKEND_CFG_PAD_BUFFER = BUFx4f_ASAP7_75t_L

# repair after the tree
# The flow's own repair would run before the SDC is read again with the
# tree's arrivals, so it is skipped and cts_finish.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC        = $(PROJECT_DIR)/constraints/haddock_obr_func.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
# The crossing paths under the 600 ps bound are deeper than repair can mend,
# and a TNS pass over a fifth of the 2,100 failing endpoints did not end in
# 15 minutes, so the pass covers the worst 5%.
export TNS_END_PERCENT    = 5

# routing
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/route.tcl

# final views
export PRE_FINAL_REPORT_TCL  = $(BACKEND_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(BACKEND_DIR)/final.tcl
export SKIP_REPORT_METRICS   = 1
