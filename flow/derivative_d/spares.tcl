source $::env(TSR_PLAN)

# SPARE CELLS
# A general group is one scan flop and six gates, as in stepping C. Every spare flop hangs on clk_core ahead of
# every clock gate, so that the tree builder puts it on an ungated leaf and a metal-only change can use it for
# state that runs in every cycle.
set group_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_xor2_1 sg13g2_a21oi_1}
set reach 100.0

# ECO CLUSTERS
# A change of several flops needs its cells close together, and both late changes so far landed in the loop
# unit and the record builder. One cluster stands beside the correction register and one beside the record
# builder, each with enough for a small counter or a few flags and their qualification.
set cluster_gates [concat [lrepeat 6 sg13g2_xor2_1] [lrepeat 4 sg13g2_mux2_1] [lrepeat 4 sg13g2_a21o_1] \
    [lrepeat 6 sg13g2_nand2_1] [lrepeat 4 sg13g2_inv_1] sg13g2_buf_2]
set cluster_flops 6

# The reset of the correction register serves every spare flop.
set anchor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match {*u_loop.*loop_corr\[*} [string map {\\ {}} [$inst getName]]]} {
        lappend anchor $inst
    }
}
if {[llength $anchor] != 12} {
    utl::error FLW 960 "Found [llength $anchor] flops of the correction register loop_corr in u_loop, not 12."
}
set spare_clock [[$block findBTerm clk_core] getNet]
set spare_reset [[[lindex $anchor 0] findITerm RESET_B] getNet]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]

source $::env(FLOW_SCRIPTS)spare_cells.tcl

# CLUSTERS
set loop_cluster [make_group eco_loop $cluster_gates $cluster_flops]
lassign [nearest_fit {*}[centre_of $anchor] [block_width $loop_cluster 13] [expr {([llength $loop_cluster] + 12) / 13}]] x y
put_cells $loop_cluster $x $y 13 FIRM

set builder {}
foreach inst [$block getInsts] {
    if {[string match {u_rec.u_builder.*} [string map {\\ {}} [$inst getName]]]} { lappend builder $inst }
}
if {![llength $builder]} {
    utl::error FLW 962 "The record builder u_rec.u_builder has no registers."
}
set record_cluster [make_group eco_record $cluster_gates $cluster_flops]
lassign [nearest_fit {*}[centre_of $builder] [block_width $record_cluster 13] [expr {([llength $record_cluster] + 12) / 13}]] x y
put_cells $record_cluster $x $y 13 FIRM

set spare_area 0.0
foreach inst [concat $loop_cluster $record_cluster] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
}
source $::env(FLOW_SCRIPTS)spare_groups.tcl

utl::report [format "Spares: two clusters and %d general groups, %.0f um2, %.2f %% of %.0f um2 of cells" [llength $groups] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
