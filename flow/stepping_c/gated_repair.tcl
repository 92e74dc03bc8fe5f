# CLOCK GATE ENABLES
# Synthesis gives the clock gates of one register bank a shared enable, and each gate sits by its registers,
# so one enable net can span 600 um. Its gates are clocked early, at the tree's leaf level, so such a path has
# less time than one to a register, and sign-off's extraction read one of these nets at 146 fF with a 1 ns edge
# where the placement estimate and the global routes saw setup met by 0.3 ns. For the flow's repair alone, each
# clock gate's clock pin gets 0.4 ns more setup uncertainty than the clock's 0.22 ns; sign-off reads the
# committed constraints.
set gate_pins {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    lappend gate_pins [get_pins [get_full_name $cell]/CLK]
}
set_clock_uncertainty -setup 0.62 $gate_pins
utl::report "Clock gate enables: [llength $gate_pins] clock gates with 0.62 ns of setup uncertainty for repair."

# REPAIR
# Sign-off's extraction reads long wires behind small cells slower and heavier than the placement estimate,
# so repair keeps 0.3 ns of setup, a quarter of each slew limit and 30 % of each capacitance limit in hand.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 30
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# POWER RECOVERY
# Cells on paths with more than 0.5 ns of setup slack are sized down. The wider margin than the repair's keeps
# drivers of long nets, which extraction reads slower than the placement estimate, at their size.
repair_timing -recover_power 100 -setup_margin 0.5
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
