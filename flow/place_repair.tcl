# Setup repair after detailed placement
# The flow's own post-placement step also repairs hold on ideal clocks, which
# only buffers the macro inputs before the tree moves every arrival. We repair
# setup here and leave hold to the clock tree stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp.odb
