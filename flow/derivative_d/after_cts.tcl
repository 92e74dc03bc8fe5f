set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_SCRIPTS)sram_branch.tcl
source $::env(FLOW_SCRIPTS)sram_lead.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TSR_FLOW_SDC)
source $::env(FLOW_SCRIPTS)constraint_check.tcl

source $::env(STEPPING_C_SCRIPTS)gated_repair.tcl
