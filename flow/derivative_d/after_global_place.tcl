source $::env(DERIVATIVE_D_SCRIPTS)spares.tcl
source $::env(FLOW_SCRIPTS)scan_stitch.tcl
global_connect
source $::env(FLOW_SCRIPTS)constraint_check.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
