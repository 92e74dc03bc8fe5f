set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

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

# SRAM LEAD AND REGISTER ARRIVAL
# The chip's clock tree is balanced to stepping A, so each register tree is delayed at its root until its
# registers' mean arrival meets the targets of the settings at both corners. The SRAM clock pins must still
# lead the registers by 1.3 ns here.
source $::env(STEPPING_C_SCRIPTS)port_registers.tcl

proc sram_latest {} {
    set latest 0.0
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

# The registers' mean arrival is brought to its targets at both corners by the chain at the clock's root.
# Buffers of stepping A's delay size go in until the slow target is passed. Each place of the chain but the
# one that drives the tree then takes one of several kinds, whose stage delays grow by different shares from
# the slow to the fast corner: each kind's change at one place is measured at both corners, and the kinds are
# chosen by the sum of these changes to come nearest both targets at once (the larger of the two errors).
proc delay_root {clock slow_target fast_target skip root} {
    upvar block block core core microns microns
    set port_net [[$block findBTerm $clock] getNet]
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $microns}]
    set x [expr {min(max($x, [$core xMin] / $microns + 30.0), [$core xMax] / $microns - 30.0)}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $microns}]
    set y [expr {min(max($y, [$core yMin] / $microns + 5.0), [$core yMax] / $microns - 5.0)}]
    set chain {}
    estimate_parasitics -placement
    set slow [mean_register_arrival $clock slow]
    set before $slow
    while {$slow < $slow_target && [llength $chain] < 14} {
        set roots {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
                lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $roots -buffer_name ${clock}_delay \
            -net_name ${clock}_delayed -location [list $x $y]]
        lappend chain [get_full_name $buffer]
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
    }
    # A tree that a single buffer would take further past its slow target than it stands short of it takes no
    # chain; the size of its root buffer is chosen instead, below.
    if {[llength $chain] == 1 && $slow - $slow_target > $slow_target - $before} {
        set only [lindex $chain 0]
        if {[llength [get_cells -quiet $only]] != 1} {
            utl::error FLW 933 "The delay buffer $only is not in the design."
        }
        remove_buffers [list $only]
        set chain {}
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
    }
    set fast [mean_register_arrival $clock fast]
    utl::report [format "Arrival: %s %.3f ns slow, %.3f ns fast with %d delay buffers" $clock $slow $fast [llength $chain]]
    if {[llength $chain] == 0} {
        # The root buffer's size and its place on the way from the port to its loads set the arrival without a
        # chain: a smaller root is slower at both corners, and a root further from the port leaves a longer
        # port net and a shorter tree net.
        lassign $::root_path($root) px py lx ly
        set inst [$block findInst $root]
        set best {}
        set best_error ""
        foreach kind {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
            replace_cell [get_cells $root] $kind
            foreach share {0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
                $inst setLocation [expr {round($px + $share * ($lx - $px))}] [expr {round($py + $share * ($ly - $py))}]
                estimate_parasitics -placement
                set trial_slow [mean_register_arrival $clock slow]
                set trial_fast [mean_register_arrival $clock fast]
                set error [expr {max(abs($trial_slow - $slow_target), abs($trial_fast - $fast_target))}]
                utl::report [format "Arrival: %s with its root as %s at %.1f of the way %.3f ns slow, %.3f ns fast" \
                    $clock $kind $share $trial_slow $trial_fast]
                if {$best_error eq "" || $error < $best_error} {
                    set best [list $kind $share]
                    set best_error $error
                }
            }
        }
        lassign $best kind share
        replace_cell [get_cells $root] $kind
        $inst setLocation [expr {round($px + $share * ($lx - $px))}] [expr {round($py + $share * ($ly - $py))}]
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
        set fast [mean_register_arrival $clock fast]
    }
    # Each new buffer goes in at the port, so the chain's first buffer drives the tree and keeps stepping A's
    # delay size; the places after it take the chosen kinds.
    set places [lrange $chain 1 end]
    if {[llength $places]} {
        set kinds {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
        set probe [lindex $places [expr {[llength $places] / 2}]]
        set change [dict create]
        foreach kind $kinds {
            if {$kind eq "sg13g2_buf_4"} {
                dict set change $kind {0.0 0.0}
                continue
            }
            replace_cell [get_cells $probe] $kind
            estimate_parasitics -placement
            dict set change $kind [list [expr {[mean_register_arrival $clock slow] - $slow}] \
                [expr {[mean_register_arrival $clock fast] - $fast}]]
            replace_cell [get_cells $probe] sg13g2_buf_4
            utl::report [format "Arrival: %s with %s in the chain %+.1f ps slow, %+.1f ps fast" $clock $kind \
                {*}[lmap value [dict get $change $kind] { expr {1000.0 * $value} }]]
        }
        # Every count of each kind over the places is rated; the order along the chain follows the list.
        set best {}
        set best_error ""
        set choices {{}}
        foreach place $places {
            set longer {}
            foreach choice $choices {
                set from [expr {[llength $choice] ? [lsearch $kinds [lindex $choice end]] : 0}]
                foreach kind [lrange $kinds $from end] { lappend longer [concat $choice $kind] }
            }
            set choices $longer
        }
        foreach choice $choices {
            set guess_slow $slow
            set guess_fast $fast
            foreach kind $choice {
                lassign [dict get $change $kind] step_slow step_fast
                set guess_slow [expr {$guess_slow + $step_slow}]
                set guess_fast [expr {$guess_fast + $step_fast}]
            }
            set error [expr {max(abs($guess_slow - $slow_target), abs($guess_fast - $fast_target))}]
            if {$best_error eq "" || $error < $best_error} {
                set best $choice
                set best_error $error
            }
        }
        foreach place $places kind $best {
            replace_cell [get_cells $place] $kind
        }
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
        set fast [mean_register_arrival $clock fast]
    }
    utl::report [format "Arrival: %s registers %.3f ns slow (target %.3f), %.3f ns fast (target %.3f), delay chain %s, root %s" \
        $clock $slow $slow_target $fast $fast_target [join [lmap name $chain { get_property [get_cells $name] ref_name }] " "] \
        [get_property [get_cells $root] ref_name]]
    return $slow
}

# TREE ROOTS
# The tree builder leaves each tree's root buffer beside the clock port, so a single net of up to a millimetre
# runs from it to the tree's first level, while the port side is short. Wire delay grows with the square of a
# net's length and by a larger share from the slow to the fast corner than cell delay, so the root goes midway
# between the port and the centre of the cells that it drives, as in stepping A's tree: two nets of half the
# length, the first driven by the delay chain's last buffer.
proc centre_root {clock skip} {
    upvar block block microns microns
    set port_net [[$block findBTerm $clock] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} { lappend roots [$iterm getInst] }
    }
    if {[llength $roots] != 1} {
        utl::error FLW 932 "$clock drives [llength $roots] tree roots, not one."
    }
    set root [lindex $roots 0]
    set outputs [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $outputs] != 1 || ![string match sg13g2_buf_* [[$root getMaster] getName]]} {
        utl::error FLW 934 "The root [$root getName] of $clock is no buffer with one output."
    }
    set out [[lindex $outputs 0] getNet]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
    }
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set ::root_path([$root getName]) [list $px $py [expr {$x / $count}] [expr {$y / $count}]]
    set nx [expr {round(($px + $x / $count) / 2.0)}]
    set ny [expr {round(($py + $y / $count) / 2.0)}]
    lassign [$root getLocation] ox oy
    $root setLocation $nx $ny
    utl::report [format "Tree root: %s's %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, midway to its %d loads" \
        $clock [$root getName] [expr {$ox / $microns}] [expr {$oy / $microns}] [expr {$nx / $microns}] \
        [expr {$ny / $microns}] $count]
    return [$root getName]
}
set core_root [centre_root clk_core clk_core_sram_root]
set fe_root [centre_root clk_fe {}]
detailed_placement

set core_arrival [delay_root clk_core {*}$::env(TSR_ARRIVAL_CLK_CORE) clk_core_sram_root $core_root]
set fe_arrival [delay_root clk_fe {*}$::env(TSR_ARRIVAL_CLK_FE) {} $fe_root]
estimate_parasitics -placement
set mean 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    if {![string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
        set mean [expr {$mean + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set mean [expr {$mean / $count}]
set latest [sram_latest]
utl::report [format "SRAM lead: registers %.3f ns, latest SRAM %.3f ns, lead %.3f ns" $mean $latest [expr {$mean - $latest}]]
if {$mean - $latest < 1.3} {
    utl::error FLW 991 "The SRAM clock pins lead the registers by [format %.3f [expr {$mean - $latest}]] ns, under 1.3 ns."
}

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TSR_FLOW_SDC)
source $::env(FLOW_SCRIPTS)constraint_check.tcl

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
