source $::env(TSR_PLAN)

# UNITS OF CELLS
# Flattened synthesis keeps the unit's path on registers only. Each register takes the unit of its path, and
# each gate the unit of the first registers whose data it computes, traced back through gates as far as
# registers, ports and macros.
set units [concat {*}[dict values $region_units]]
set unit_of {}
set work {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
        if {[string match $unit.* $name]} {
            dict set unit_of $inst $unit
            lappend work $inst
            break
        }
    }
}
while {[llength $work]} {
    set next {}
    foreach inst $work {
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[dict exists $unit_of $driver] || [$master isSequential] || [$master isBlock]} continue
                dict set unit_of $driver $unit
                lappend next $driver
            }
        }
    }
    set work $next
}

# FENCES
# Each region fences its units' cells. Cells of no region, among them the port buffers and the buffers that
# placement adds, stand outside the fences: in the corridor, the channels and the gaps between the columns.
foreach {name box} [list west $west_region centre $centre_region east $east_region] {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $microns)}] [expr {round($y0 * $microns)}] \
        [expr {round($x1 * $microns)}] [expr {round($y1 * $microns)}]
    set group [odb::dbGroup_create $region $name]
    set fenced 0
    set area 0.0
    dict for {inst unit} $unit_of {
        if {$unit ni [dict get $region_units $name]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
        if {$unit ni $unfenced_units} {
            $group addInst $inst
            incr fenced
        }
    }
    if {!$fenced} {
        utl::error FLW 950 "No cell of the units [dict get $region_units $name] was found for the $name region."
    }
    set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    utl::report [format "Region %s: %d cells fenced, units' cells %.0f um2 in %.0f um2, %.0f %%" $name $fenced $area \
        $region_area [expr {100.0 * $area / $region_area}]]
}

write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def
