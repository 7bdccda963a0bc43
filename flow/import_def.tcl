# A spliced DEF read back into a database of the flow
source $::env(FLOW_DIR)/setup.tcl
read_def $::env(IMPORT_DEF)
check_placement
save_stage $::env(IMPORT_STAGE)
