set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_SCRIPTS)sram_branch.tcl
source $::env(FLOW_SCRIPTS)sram_lead.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TSR_FLOW_SDC)
read_sdc $::env(FLOW_SCRIPTS)stepping_b.sdc
source $::env(FLOW_SCRIPTS)constraint_check.tcl

# REPAIR
# Sign-off's extraction reads long wires behind small cells slower and heavier than the placement estimate,
# so repair keeps 0.3 ns of setup, a quarter of each slew limit and 30 % of each capacitance limit in hand.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 30
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
source $::env(FLOW_SCRIPTS)port_buffers.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)grid_check.tcl

# TIMING
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3

write_def $::env(RESULTS_DIR)/4_1_cts.def
