# Clock tree, routing and final views

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# clock tree
# Clock gates drive their registers directly (cts.tcl), so the tree builder
# sees flops and gates at one level. One buffer type through the whole tree
# keeps the branches' delays alike.
export PRE_CTS_TCL  = $(BACKEND_DIR)/cts.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/cts_finish.tcl
# No -repair_clock_nets: it put a long-wire buffer on the own tree's root
# net and made one quarter of core_clk 40 ps late.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
export BACKEND_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export BACKEND_OWN_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export BACKEND_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
# Macro clock buffers, fastest first, and the window for each macro's clock:
# at most BACKEND_MACRO_SKEW before the latest register, 10 ps inside the
# clock report's 80 ps skew limit, and at least BACKEND_MACRO_SKEW less
# BACKEND_MACRO_BAND.
export BACKEND_MACRO_LADDER = BUFx6f_ASAP7_75t_L,BUFx4f_ASAP7_75t_L,BUFx3_ASAP7_75t_L,BUFx2_ASAP7_75t_L
export BACKEND_MACRO_SKEW   = 70
export BACKEND_MACRO_BAND   = 12
export BACKEND_DIRECT_REGS    =

# core_clk reaches the whole outline, and the builder left a late corner
# behind one long wire, so it gets a tree of its own (clock_tree.tcl): leaf
# cells in groups of BACKEND_TREE_GROUP, quartered from the die down, with
# one buffer type per level from the top.
export BACKEND_OWN_TREE     = core_clk
export BACKEND_TREE_GROUP   = 16
export BACKEND_TREE_BUFFERS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export BACKEND_FREE_LEAF    = BUFx6f_ASAP7_75t_L
export BACKEND_FREE_SINKS   = 16
export BACKEND_LEAF_SPAN    = 25
export BACKEND_MACRO_LIFT   = 1
export BACKEND_TREE_LADDERS = BUFx4f_ASAP7_75t_L,BUFx6f_ASAP7_75t_L,BUFx8_ASAP7_75t_L,BUFx10_ASAP7_75t_L,BUFx12_ASAP7_75t_L,BUFx16f_ASAP7_75t_L,BUFx24_ASAP7_75t_L \
                              ICGx2_ASAP7_75t_L,ICGx3_ASAP7_75t_L,ICGx4_ASAP7_75t_L,ICGx5_ASAP7_75t_L
export BACKEND_TREE_ROUNDS    = 12
export BACKEND_TREE_TOLERANCE = 3
export BACKEND_GATE_SINKS     = 16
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
# The shift constraints as the flow reads them, written by the Makefile before
# each stage that times shift mode. Every SDC is read from the project's root.
export BACKEND_SHIFT_SDC  = $(WORK_HOME)/haddock_obr_shift_flow.sdc
export BACKEND_PROJECT    = $(PROJECT_DIR)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
# The crossing paths under the 600 ps bound are deeper than repair can mend,
# and a TNS pass over a fifth of the 2,100 failing endpoints did not end in
# 15 minutes, so the pass covers the worst 5%.
export TNS_END_PERCENT    = 5

# Repair keeps a margin against sign-off's own extraction. In run 24 a net of
# 96 loads stood at 233 ps with global-route parasitics and at 322 ps routed,
# 38% more, so the slew target is 30% under the 320 ps limit.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 15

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

# timing ECO on the routed design (eco.tcl)
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10
