# SRAM BRANCH
# A buffer beside the clk_core pin drives the SRAM clock pins, and the tree builder gives that net its own
# small tree, which is not balanced against the registers.
set port_net [[$block findBTerm clk_core] getNet]
set sram_clock [$block findNet clk_core_sram]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_core_sram_root]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $sram_clock
$root setLocation [expr {[$core xMax] - round(20 * $microns)}] [$pin_box yMin]
$root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets clk_core_sram -sink_clustering_size 8
detailed_placement
