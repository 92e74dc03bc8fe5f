source $::env(TSR_PLAN)

# FIND THE SRAMS
# Each SRAM wrapper holds its macro as u_macro.
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_(?:ing|tsl|frb)_sram\d)[./]u_macro$} $name -> wrapper] || ![dict exists $macros $wrapper]} {
        utl::error FLW 910 "Macro $name is not in the floorplan."
    }
    dict set placed $wrapper $inst
}
foreach wrapper [dict keys $macros] {
    if {![dict exists $placed $wrapper]} {
        utl::error FLW 911 "The netlist has no macro $wrapper/u_macro."
    }
}

# PLACE
dict for {wrapper spot} $macros {
    lassign $spot x y orientation
    set inst [dict get $placed $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# LEGALITY
# A macro outside the core, off the manufacturing grid, turned otherwise than planned or overlapping another
# stops the flow here.
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
dict for {wrapper inst} $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 912 "Macro $name lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 913 "Macro $name is off the manufacturing grid."
    }
    if {[$inst getOrient] ne [lindex [dict get $macros $wrapper] 2]} {
        utl::error FLW 914 "Macro $name is turned [$inst getOrient], not [lindex [dict get $macros $wrapper] 2]."
    }
    dict for {other_wrapper other} $placed {
        if {$other_wrapper eq $wrapper} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 915 "Macro $name overlaps [$other getName]."
        }
    }
}

write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def
