source $::env(TSR_PLAN)

# SPARE CELLS
# A general group is one scan flop and six gates. Its flop is clocked by clk_core, reset with the core and
# joins a scan chain, with its data tied low. The gates' inputs are tied low through tie cells of at most seven
# loads each. The gates are marked dont_touch so that repair leaves them, and the flops stay free because the
# clock tree builder must be able to drive them. Groups are fixed on legal sites as they are made, so that
# legalization moves the other cells around them and every distance below holds. The stepping B clusters are
# larger groups of the same kind.
set group_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_xor2_1 sg13g2_a21oi_1}
set clamp_gates [concat [lrepeat 12 sg13g2_mux2_1] [lrepeat 5 sg13g2_nand2_1] [lrepeat 5 sg13g2_nor2_1] \
    [lrepeat 3 sg13g2_a21oi_1] [lrepeat 2 sg13g2_inv_1] [lrepeat 2 sg13g2_xor2_1] sg13g2_buf_2]
set sticky_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1
    sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_xor2_1}
set reach 100.0

# The clock and reset of the correction register serve every spare flop.
set anchor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match {*u_loop.*loop_corr\[*} [string map {\\ {}} [$inst getName]]]} {
        lappend anchor $inst
    }
}
if {[llength $anchor] != 12} {
    utl::error FLW 960 "Found [llength $anchor] flops of the correction register loop_corr in u_loop, not 12."
}
set spare_clock [[[lindex $anchor 0] findITerm CLK] getNet]
set spare_reset [[[lindex $anchor 0] findITerm RESET_B] getNet]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]

source $::env(FLOW_SCRIPTS)spare_cells.tcl

# STEPPING B CLUSTERS
# The clamp's cluster takes three rows where the correction register stands, and the register's twelve flops
# are moved into the three rows above it, so that every output is within reach of the clamp's cells. The
# sticky flag's cluster stands beside the record builder.
set clamp [make_group eco_clamp $clamp_gates 0]
set clamp_width [expr {max([block_width $clamp 15], [block_width $anchor 4])}]
lassign [nearest_fit {*}[centre_of $anchor] $clamp_width 6] x y
put_cells $clamp $x $y 15 FIRM
put_cells $anchor $x [expr {$y + 3 * $row_height}] 4 FIRM

set builder {}
foreach inst [$block getInsts] {
    if {[string match {u_rec.u_builder.*} [string map {\\ {}} [$inst getName]]]} { lappend builder $inst }
}
if {![llength $builder]} {
    utl::error FLW 962 "The record builder u_rec.u_builder has no registers."
}
set sticky [make_group eco_sticky $sticky_gates 1]
lassign [nearest_fit {*}[centre_of $builder] [block_width $sticky 6] 2] x y
put_cells $sticky $x $y 6 FIRM

set spare_area 0.0
source $::env(FLOW_SCRIPTS)spare_groups.tcl

utl::report [format "Spares: %d general groups, %.0f um2, %.2f %% of %.0f um2 of cells" [llength $groups] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
