set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_SCRIPTS)sram_branch.tcl
source $::env(FLOW_SCRIPTS)sram_lead.tcl

# CLK_FE ROOT
# The tree builder puts the clk_fe root amid the ingress writers of both bands, about 400 um from the pin. A
# timing view lumps a port's net into the pin's capacitance, which the chip's driver then sees whole, so the
# views read that tree up to 9 ps later than flat timing (run record r21). The root moves beside the pin.
set fe_pin [[lindex [[$block findBTerm clk_fe] getBPins] 0] getBBox]
set fe_roots [lmap iterm [[[$block findBTerm clk_fe] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
}]
if {[llength $fe_roots] != 1} {
    utl::error FLW 932 "clk_fe drives [llength $fe_roots] tree roots, not one."
}
set fe_root [lindex $fe_roots 0]
set x [expr {max([$fe_pin xMax], [$core xMin])}]
set y [expr {min(max(([$fe_pin yMin] + [$fe_pin yMax]) / 2, [$core yMin]), [$core yMax] - round(5 * $microns))}]
$fe_root setLocation $x $y
detailed_placement
utl::report [format "Tree root: clk_fe's %s beside its pin at (%.1f, %.1f) um" [$fe_root getName] \
    [expr {$x / $microns}] [expr {$y / $microns}]]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TSR_FLOW_SDC)
source $::env(FLOW_SCRIPTS)constraint_check.tcl

source $::env(STEPPING_C_SCRIPTS)gated_repair.tcl
