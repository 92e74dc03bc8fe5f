set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_SCRIPTS)sram_branch.tcl

# SRAM LEAD
# The SRAM clock pins lead the registers' mean arrival at the slow corner by at least 1.1 ns. Late arrivals
# are compared, and 1.3 ns is asked for, so that routing may take some of it. Where the trees give less,
# buffers ahead of the register tree's root delay every register alike.
proc lead_of_srams {} {
    set registers 0.0
    set count 0
    set latest 0.0
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
            set latest [expr {max($latest, $arrival)}]
        } else {
            set registers [expr {$registers + $arrival}]
            incr count
        }
    }
    return [list [expr {$registers / $count}] $latest]
}

set lead_target 1.3
for {set delays 0} {$delays <= 8} {incr delays} {
    estimate_parasitics -placement
    lassign [lead_of_srams] mean latest
    utl::report [format "SRAM lead: registers %.3f ns, latest SRAM %.3f ns, lead %.3f ns, %d delay buffers" \
        $mean $latest [expr {$mean - $latest}] $delays]
    if {$mean - $latest >= $lead_target} break
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_core_sram_root"} {
            lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $roots -buffer_name clk_core_delay -net_name clk_core_delayed \
        -location [list [expr {[$core xMax] / $microns - 30.0}] [expr {[$pin_box yMin] / $microns}]]
    detailed_placement
}
if {$mean - $latest < $lead_target} {
    utl::error FLW 991 "The SRAM clock pins lead the registers by [format %.3f [expr {$mean - $latest}]] ns, under $lead_target ns."
}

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
