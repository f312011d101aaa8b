# Parasitics of the routed design for the timing ECO
#
# Extraction reorders the database's wires, and the merged layout then lost
# 17 M2 shapes where the DEF's short segments were joined. This session only
# writes the SPEF, so the ECO can read it and leave the wires as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
