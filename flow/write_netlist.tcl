# DEF and netlist of a finished database, in a session with no timer or router loaded
read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_DIR)/rob.def
write_verilog $::env(STAGE_DIR)/rob.v
