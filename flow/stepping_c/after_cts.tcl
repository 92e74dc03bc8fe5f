set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_SCRIPTS)sram_branch.tcl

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

# Mean arrival over the given register clock pins, midway between early and late, as sign-off takes it.
proc sample_arrival {clock corner pins} {
    set head "($clock ^) r "
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            utl::error FLW 936 "No $clock arrival at [get_full_name $pin] at the $corner corner."
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}


# The registers' mean arrival is brought to its targets at both corners by the chain at the clock's root.
# Buffers go in at the port until the slow target is passed. Each place of the chain but the
# one that drives the tree then takes one of several kinds, whose stage delays grow by different shares from
# the slow to the fast corner, chosen place by place to come nearest both targets at once.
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
    while {$slow < $slow_target && [llength $chain] < 14} {
        set roots {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
                lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        # The first buffer drives the long net to the tree's root, whose load routing changes most from one
        # build to the next, so it is the largest buffer, whose delay depends least on that load.
        set kind [expr {[llength $chain] ? "sg13g2_buf_4" : "sg13g2_buf_16"}]
        set buffer [insert_buffer -buffer_cell $kind -load_pins $roots -buffer_name ${clock}_delay \
            -net_name ${clock}_delayed -location [list $x $y]]
        lappend chain [get_full_name $buffer]
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
    }
    # A tree that a single buffer takes more than 20 ps past its slow target takes no chain of delay buffers;
    # the sizes of its first two buffers and the second one's place are chosen instead, below.
    if {[llength $chain] == 1 && $slow - $slow_target > 0.020} {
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
        # Without a chain the root stays beside the port, since a timing view lumps a port's net into the
        # pin's capacitance, which the chip's driver then sees whole. The buffers that the root drives move
        # instead, each on the way from the root to the centre of its own loads, by the same share. Their place
        # and the sizes set the arrival: a smaller cell is slower at both corners, and a buffer further from
        # the root leaves the root a longer net and itself a shorter one.
        set root_inst [$block findInst $root]
        $root_inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
        set next_insts [root_loads $root_inst]
        set next [lmap inst $next_insts { $inst getName }]
        set centres [lmap inst $next_insts { lrange [load_centre $inst] 0 1 }]
        set px [expr {$x * $microns}]
        set py [expr {$y * $microns}]
        set best {}
        set best_error ""
        foreach kind {sg13g2_buf_16 sg13g2_buf_8} {
            replace_cell [get_cells $root] $kind
            foreach next_kind {sg13g2_buf_16 sg13g2_buf_8} {
                foreach name $next { replace_cell [get_cells $name] $next_kind }
                foreach share {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
                    place_loads $next_insts $centres $px $py $share
                    estimate_parasitics -placement
                    set trial_slow [mean_register_arrival $clock slow]
                    set trial_fast [mean_register_arrival $clock fast]
                    set error [expr {max(abs($trial_slow - $slow_target), abs($trial_fast - $fast_target))}]
                    utl::report [format "Arrival: %s with its root as %s and %s as %s at %.1f of the way %.3f ns slow, %.3f ns fast" \
                        $clock $kind $next $next_kind $share $trial_slow $trial_fast]
                    if {$best_error eq "" || $error < $best_error} {
                        set best [list $kind $next_kind $share]
                        set best_error $error
                    }
                }
            }
        }
        lassign $best kind next_kind share
        replace_cell [get_cells $root] $kind
        foreach name $next { replace_cell [get_cells $name] $next_kind }
        place_loads $next_insts $centres $px $py $share
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
        set fast [mean_register_arrival $clock fast]
    }
    # Each new buffer goes in at the port, so the chain's first buffer drives the tree and keeps its size; the
    # places after it take the chosen kinds.
    set places [lrange $chain 1 end]
    if {[llength $places]} {
        # Each place in turn takes the kind that brings the arrival nearest both targets (the larger of the two
        # errors), measured after the change, until a round over all places changes nothing. A chain shifts
        # every register alike, so the search reads every tenth register and the full mean's offset from them.
        set kinds {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
        set sample {}
        set index 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property [$pin instance] ref_name]
            if {[string match RM_IHPSG13* $cell] || [string match sg13g2_*lgcp* $cell]} continue
            if {[incr index] % 10 == 0} { lappend sample $pin }
        }
        set offset_slow [expr {$slow - [sample_arrival $clock slow $sample]}]
        set offset_fast [expr {$fast - [sample_arrival $clock fast $sample]}]
        set error [expr {max(abs($slow - $slow_target), abs($fast - $fast_target))}]
        for {set round 1} {$round <= 3} {incr round} {
            set changed 0
            foreach place $places {
                set kept [get_property [get_cells $place] ref_name]
                set best $kept
                foreach kind $kinds {
                    if {$kind eq $kept} continue
                    replace_cell [get_cells $place] $kind
                    estimate_parasitics -placement
                    set trial_slow [expr {[sample_arrival $clock slow $sample] + $offset_slow}]
                    set trial_fast [expr {[sample_arrival $clock fast $sample] + $offset_fast}]
                    set trial [expr {max(abs($trial_slow - $slow_target), abs($trial_fast - $fast_target))}]
                    if {$trial < $error - 0.0005} {
                        set best $kind
                        set error $trial
                    }
                }
                replace_cell [get_cells $place] $best
                if {$best ne $kept} { set changed 1 }
            }
            utl::report [format "Arrival: %s chain after round %d: %s, %.1f ps from the nearer target" $clock $round \
                [join [lmap name $chain { get_property [get_cells $name] ref_name }] " "] [expr {1000.0 * $error}]]
            if {!$changed} break
        }
        detailed_placement
        estimate_parasitics -placement
        set slow [mean_register_arrival $clock slow]
        set fast [mean_register_arrival $clock fast]
    }
    # The nets between the port and the tree's first level take the tree builder's spacing rule, as the tree's
    # upper nets have it, so that neighbouring wires couple less into them.
    set rule [[output_net [$block findInst $root]] getNonDefaultRule]
    if {$rule ne "NULL"} {
        set spaced {}
        foreach name [concat $chain [list $root]] {
            set net [output_net [$block findInst $name]]
            $net setNonDefaultRule $rule
            lappend spaced [$net getName]
        }
        if {[llength $chain]} {
            set net [[[$block findInst [lindex $chain end]] findITerm A] getNet]
            if {[$net getBTerms] ne {}} {
                $net setNonDefaultRule $rule
                lappend spaced [$net getName]
            }
        }
        utl::report "Arrival: $clock nets $spaced take the rule [$rule getName]."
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
# length, the first driven by the delay chain's last buffer. That is clk_core's tree. The clk_fe tree needs no
# chain, so its root stays by the port and the buffer that the root drives moves instead (delay_root).
proc tree_root {clock skip} {
    upvar block block
    set port_net [[$block findBTerm $clock] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} { lappend roots [$iterm getInst] }
    }
    if {[llength $roots] != 1} {
        utl::error FLW 932 "$clock drives [llength $roots] tree roots, not one."
    }
    return [lindex $roots 0]
}

proc output_net {inst} {
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $outputs] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        utl::error FLW 934 "The clock tree cell [$inst getName] is no buffer with one output."
    }
    return [[lindex $outputs 0] getNet]
}

# The centre of the pins that a tree cell drives, in database units.
proc load_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

proc root_loads {inst} {
    set loads [lmap iterm [[output_net $inst] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    foreach load $loads {
        if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
            utl::error FLW 935 "The clock tree cell [$inst getName] drives [$load getName], which is no buffer."
        }
    }
    return $loads
}

proc place_loads {insts centres px py share} {
    foreach inst $insts centre $centres {
        lassign $centre lx ly
        $inst setLocation [expr {round($px + $share * ($lx - $px))}] [expr {round($py + $share * ($ly - $py))}]
    }
}

proc centre_root {clock skip} {
    upvar block block microns microns
    set root [tree_root $clock $skip]
    lassign [load_centre $root] lx ly count
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set nx [expr {round(($px + $lx) / 2.0)}]
    set ny [expr {round(($py + $ly) / 2.0)}]
    lassign [$root getLocation] ox oy
    $root setLocation $nx $ny
    utl::report [format "Tree root: %s's %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, midway to its %d loads" \
        $clock [$root getName] [expr {$ox / $microns}] [expr {$oy / $microns}] [expr {$nx / $microns}] \
        [expr {$ny / $microns}] $count]
    return [$root getName]
}
set core_root [centre_root clk_core clk_core_sram_root]
set fe_root [[tree_root clk_fe {}] getName]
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

source $::env(STEPPING_C_SCRIPTS)gated_repair.tcl
