source $::env(TSR_PLAN)

# CAPTURE FLOPS
# The first stage stands at the north end of the corridor under cap_in and the second at the south end over
# cap_out, so that the full cycle between them covers the run along the corridor. Bits are dealt to columns in
# the order of their pins, and each column fills row by row away from the edge. The outermost row at each end
# stays free for a spare group, as no other place would bring the corridor's corners within its reach.
set stages {1 {} 2 {}}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [regexp {^u_cap[./]stage([12])_q\[(\d+)\]} $name -> stage bit]} {
        dict lappend stages $stage [list $bit $inst]
    }
}
foreach stage {1 2} {
    if {[llength [dict get $stages $stage]] != 146} {
        utl::error FLW 930 "Found [llength [dict get $stages $stage]] flops of capture stage $stage, not 146."
    }
}

set rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 0] / $microns < $corridor_x1 - 1.0} {
        lappend rows [list [expr {[lindex $origin 1] / $microns}] $row]
    }
}
set rows [lsort -real -index 0 $rows]

set flop_width [expr {[[[lindex [dict get $stages 1] 0 1] getMaster] getWidth] / $microns}]
set columns [expr {int(floor($corridor / ($flop_width + $site_width)))}]
set per_column [expr {int(ceil(146.0 / $columns))}]

foreach {stage from_top} {1 1 2 0} {
    set ordered [lsort -integer -index 0 [dict get $stages $stage]]
    set stack [expr {$from_top ? [lreverse $rows] : $rows}]
    set index 0
    foreach pair $ordered {
        set inst [lindex $pair 1]
        set column [expr {$index / $per_column}]
        set row [lindex $stack [expr {$index % $per_column + 1}] 1]
        set x [expr {$core_x0 + $column * ($flop_width + $site_width)}]
        set x [expr {round(ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width * $microns + $core_x0 * $microns)}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        incr index
    }
}
utl::report "Capture: 292 flops placed in $columns columns of $per_column at the corridor's ends."

write_def $::env(RESULTS_DIR)/2_3_floorplan_tapcell.def
