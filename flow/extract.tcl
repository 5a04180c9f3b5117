# Extracted parasitics of a finished ECO database, for its views
source $::env(FLOW_DIR)/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/rob.spef
