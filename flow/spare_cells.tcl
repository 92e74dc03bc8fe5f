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
