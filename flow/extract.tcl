# Parasitics of a database with sign-off's rules, from a session that saves no database
source $::env(FLOW_DIR)/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "no parasitics written to $::env(SPEF)"
}
