source $::env(TSR_PLAN)

# SPARE CELLS
# A general group is one scan flop and six gates. Its flop is reset with the core and joins a scan chain, with
# its data tied low. The gates' inputs are tied low through tie cells of at most seven
# loads each. The gates are marked dont_touch so that repair leaves them, and the flops stay free because the
# clock tree builder must be able to drive them. Groups are fixed on legal sites as they are made, so that
# legalization moves the other cells around them and every distance below holds.
set group_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_xor2_1 sg13g2_a21oi_1}
set reach 100.0

# STEPPING C1 CLUSTERS
# The clamp count of stepping C1 is made from two clusters: the limit cluster beside the correction register
# decodes the clamp's limit condition and drives it across the die on a _2 buffer, and the count cluster beside
# the record builder holds the seven count flops, the incrementer with its clear and saturation, and the and-or
# gates that put the count on the frame buffers' write data. Each cluster has a few cells more than the count
# needs.
set limit_gates [concat [lrepeat 5 sg13g2_nor2_1] [lrepeat 6 sg13g2_nand2_1] [lrepeat 3 sg13g2_a21oi_1] \
    [lrepeat 2 sg13g2_inv_1] [lrepeat 2 sg13g2_mux2_1] [lrepeat 2 sg13g2_and2_1] sg13g2_buf_2]
set count_gates [concat [lrepeat 14 sg13g2_and2_1] [lrepeat 2 sg13g2_nand2_1] [lrepeat 10 sg13g2_nor2_1] \
    [lrepeat 8 sg13g2_xnor2_1] [lrepeat 8 sg13g2_a21o_1] [lrepeat 2 sg13g2_inv_1] [lrepeat 3 sg13g2_buf_2]]
set count_flops 8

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
# The spare flops hang on clk_core ahead of every clock gate, so that the tree builder puts them on ungated
# leaves and a metal-only change can use any of them for state that runs in every cycle. They draw clock power
# while unused (run record r14).
set spare_clock [[$block findBTerm clk_core] getNet]
set spare_reset [[[lindex $anchor 0] findITerm RESET_B] getNet]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]

source $::env(FLOW_SCRIPTS)spare_cells.tcl

# CLUSTERS FOR STEPPING C1
set limit [make_group eco_limit $limit_gates 0]
lassign [nearest_fit {*}[centre_of $anchor] [block_width $limit 11] [expr {([llength $limit] + 10) / 11}]] x y
put_cells $limit $x $y 11 FIRM

set builder {}
foreach inst [$block getInsts] {
    if {[string match {u_rec.u_builder.*} [string map {\\ {}} [$inst getName]]]} { lappend builder $inst }
}
if {![llength $builder]} {
    utl::error FLW 962 "The record builder u_rec.u_builder has no registers."
}
set count [make_group eco_count $count_gates $count_flops]
lassign [nearest_fit {*}[centre_of $builder] [block_width $count 16] [expr {([llength $count] + 15) / 16}]] x y
put_cells $count $x $y 16 FIRM

set spare_area 0.0
foreach inst [concat $limit $count] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
}
source $::env(FLOW_SCRIPTS)spare_groups.tcl

utl::report [format "Spares: two clusters and %d general groups, %.0f um2, %.2f %% of %.0f um2 of cells" [llength $groups] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
