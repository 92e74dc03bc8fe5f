source $::env(FLOW_SCRIPTS)plan.tcl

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

# ROOM
# Rows as {y x0 x1 orientation}, also by height, and the boxes already taken by fixed cells.
set free_rows {}
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set entry [list [expr {[$box yMin] / $microns}] [expr {[$box xMin] / $microns}] \
        [expr {[$box xMax] / $microns}] [$row getOrient]]
    lappend free_rows $entry
    dict lappend rows_at [format %.3f [lindex $entry 0]] $entry
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
            [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}] [lindex [$region getGroups] 0]]
    }
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
            [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
    }
}

proc row_under {x y width} {
    upvar rows_at rows_at
    set key [format %.3f $y]
    if {![dict exists $rows_at $key]} { return "" }
    foreach row [dict get $rows_at $key] {
        lassign $row row_y x0 x1
        if {$x0 <= $x + 0.001 && $x + $width <= $x1 + 0.001} {
            return $row
        }
    }
    return ""
}

# A block of the given size fits at x y if rows carry all of it, it meets no fixed cell, and it lies wholly
# inside or wholly outside each unit's fence.
proc fits {x y width rows} {
    upvar rows_at rows_at taken taken row_height row_height fences fences
    for {set index 0} {$index < $rows} {incr index} {
        if {[row_under $x [expr {$y + $index * $row_height}] $width] eq ""} {
            return 0
        }
    }
    set top [expr {$y + $rows * $row_height}]
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        set inside [expr {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $top <= $y1}]
        set apart [expr {$x + $width <= $x0 || $x >= $x1 || $top <= $y0 || $y >= $y1}]
        if {!$inside && !$apart} {
            return 0
        }
    }
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 - 0.01 && $y0 < $top - 0.01} {
            return 0
        }
    }
    return 1
}

# The nearest place on the site grid, searching outwards from a point, where a block fits.
proc nearest_fit {x y width rows} {
    upvar free_rows free_rows rows_at rows_at taken taken row_height row_height site_width site_width fences fences
    set heights [lsort -real -unique [lmap row $free_rows { lindex $row 0 }]]
    set heights [lsort -real -index 1 [lmap height $heights { list $height [expr {abs($height - $y)}] }]]
    for {set shift 0.0} {$shift <= 400.0} {set shift [expr {$shift + 5.0}]} {
        foreach pair $heights {
            set height [lindex $pair 0]
            if {[lindex $pair 1] > $shift + 20.0} break
            foreach try [list [expr {$x - $shift}] [expr {$x + $shift}]] {
                foreach row $free_rows {
                    lassign $row row_y x0 x1
                    if {abs($row_y - $height) > 0.01 || $try < $x0 || $try > $x1} continue
                    set snapped [expr {$x0 + round(($try - $x0) / $site_width) * $site_width}]
                    if {[fits $snapped $height $width $rows]} {
                        return [list $snapped $height]
                    }
                }
            }
        }
    }
    utl::error FLW 963 "No room for a block of [format %.0f $width] um by $rows rows near [format {%.0f %.0f} $x $y]."
}

proc centre_of {insts} {
    upvar microns microns
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Places cells on the sites from x y eastwards, so many to a row, then the next row up. Cells that stand in a
# unit's fence join it, since placement keeps other cells out of a fence.
proc put_cells {cells x y per_row status} {
    upvar block block microns microns rows_at rows_at taken taken site_width site_width row_height row_height \
        fences fences
    set fence ""
    foreach box $fences {
        lassign $box x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set fence $group
        }
    }
    set column 0
    set cursor $x
    set right $x
    set bottom $y
    foreach inst $cells {
        set width [expr {[[$inst getMaster] getWidth] / $microns}]
        $inst setOrient [lindex [row_under $cursor $y $width] 3]
        $inst setLocation [expr {round($cursor * $microns)}] [expr {round($y * $microns)}]
        $inst setPlacementStatus $status
        if {$fence ne "" && [$inst getGroup] eq "NULL"} {
            $fence addInst $inst
        }
        set cursor [expr {$cursor + $width + $site_width}]
        set right [expr {max($right, $cursor)}]
        if {[incr column] == $per_row} {
            set column 0
            set cursor $x
            set y [expr {$y + $row_height}]
        }
    }
    set rows [expr {([llength $cells] + $per_row - 1) / $per_row}]
    lappend taken [list $x $bottom $right [expr {$bottom + $rows * $row_height}]]
}

# Makes a group's cells and ties. The gates are marked dont_touch once they are wired.
proc make_group {prefix gates flops} {
    upvar block block db db spare_clock spare_clock spare_reset spare_reset flop_master flop_master tie_master tie_master
    set cells {}
    set tied {}
    for {set index 1} {$index <= $flops} {incr index} {
        set name [expr {$flops == 1 ? "${prefix}_flop" : "${prefix}_flop$index"}]
        set flop [odb::dbInst_create $block $flop_master $name]
        [$flop findITerm CLK] connect $spare_clock
        [$flop findITerm RESET_B] connect $spare_reset
        lappend tied [$flop findITerm D]
        lappend cells $flop
    }
    set index 0
    foreach gate $gates {
        set inst [odb::dbInst_create $block [$db findMaster $gate] ${prefix}_[incr index]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend tied $iterm }
        }
        lappend cells $inst
    }
    set ties 0
    for {set first 0} {$first < [llength $tied]} {incr first 7} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie[incr ties]]
        set net [odb::dbNet_create $block ${prefix}_low$ties]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + 6}]] { $iterm connect $net }
        lappend cells $tie
    }
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    return $cells
}

proc block_width {cells per_row} {
    upvar microns microns site_width site_width
    set widest 0.0
    for {set first 0} {$first < [llength $cells]} {incr first $per_row} {
        set width 0.0
        foreach inst [lrange $cells $first [expr {$first + $per_row - 1}]] {
            set width [expr {$width + [[$inst getMaster] getWidth] / $microns + $site_width}]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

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

# GENERAL GROUPS
# A general group stands in one row, about 41 um long. Row points are sampled on every row every 8 um, and
# groups may start on every second row, and on the outermost rows, every 20 um where they fit. Groups are chosen one at a time where they
# reach the most points still unreached, until every point lies within the reach less 4.5 um of a group,
# which covers the points between the samples.
set covered_by [expr {$reach - 4.5}]
set group_length 0.0
foreach master [concat sg13g2_sdfrbpq_1 $group_gates sg13g2_tielo sg13g2_tielo] {
    set group_length [expr {$group_length + [[$db findMaster $master] getWidth] / $microns}]
}
set group_length [expr {$group_length + 8 * $site_width}]
set bucket 120.0
set row_heights [lsort -unique -real [lmap row $free_rows { lindex $row 0 }]]
set spot_heights [concat [lmap {y skip} $row_heights { set y }] [lindex $row_heights end]]
set samples {}
set spots {}
foreach row $free_rows {
    lassign $row y x0 x1
    for {set x [expr {$x0 + 2.0}]} {$x <= $x1} {set x [expr {$x + 8.0}]} {
        dict lappend samples [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] [list $x $y]
    }
    if {$y ni $spot_heights} continue
    for {set x $x0} {$x <= $x1 - $group_length} {set x [expr {$x + 20.0}]} {
        set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
        if {[fits $x $y $group_length 1]} {
            lappend spots [list $x $y]
        }
    }
}

proc unreached {spot} {
    upvar samples samples bucket bucket covered_by covered_by group_length group_length
    lassign $spot x0 y
    set x1 [expr {$x0 + $group_length}]
    set bx [expr {int(($x0 + $x1) / 2.0 / $bucket)}]
    set by [expr {int($y / $bucket)}]
    set found {}
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![dict exists $samples [list $i $j]]} continue
            foreach point [dict get $samples [list $i $j]] {
                set along [expr {max(0.0, $x0 - [lindex $point 0], [lindex $point 0] - $x1)}]
                if {hypot($along, [lindex $point 1] - $y) <= $covered_by} {
                    lappend found [list $i $j] $point
                }
            }
        }
    }
    return $found
}

set gain {}
foreach spot $spots {
    dict set gain $spot [expr {[llength [unreached $spot]] / 2}]
}
set groups {}
while {[dict size $samples]} {
    set best ""
    set best_gain 0
    dict for {spot value} $gain {
        if {$value > $best_gain} {
            set best $spot
            set best_gain $value
        }
    }
    if {$best eq ""} {
        utl::error FLW 961 "Row points such as [lindex [dict values $samples] 0 0] lie beyond the reach of every place for a spare group."
    }
    dict unset gain $best
    if {![fits {*}$best $group_length 1]} continue
    lappend groups $best
    lappend taken [list [lindex $best 0] [lindex $best 1] [expr {[lindex $best 0] + $group_length}] \
        [expr {[lindex $best 1] + $row_height}]]
    foreach {key point} [unreached $best] {
        set rest [lsearch -all -inline -not -exact [dict get $samples $key] $point]
        if {[llength $rest]} {
            dict set samples $key $rest
        } else {
            dict unset samples $key
        }
    }
    dict for {spot value} $gain {
        if {abs([lindex $spot 0] - [lindex $best 0]) < 2.0 * $reach + $group_length &&
                abs([lindex $spot 1] - [lindex $best 1]) < 2.0 * $reach} {
            dict set gain $spot [expr {[llength [unreached $spot]] / 2}]
        }
    }
}

set spare_area 0.0
foreach inst [concat $limit $count] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
}
set number 0
foreach point $groups {
    set cells [make_group spare_[incr number] $group_gates 1]
    put_cells $cells {*}$point [llength $cells] FIRM
    foreach inst $cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
    }
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
}
utl::report [format "Spares: two clusters and %d general groups, %.0f um2, %.2f %% of %.0f um2 of cells" [llength $groups] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
