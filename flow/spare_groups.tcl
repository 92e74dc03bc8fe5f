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
