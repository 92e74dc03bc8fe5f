# Lists a layout's setup endpoints under a slack bound, grouped by unit, from the placement estimate or, once
# routed, the global or detailed routes' estimate. Environment: ENDPOINTS_DEF, ENDPOINTS_SDC, ENDPOINTS_CORNER
# (slow or fast), ENDPOINTS_BOUND (ns, default 0), ENDPOINTS_IDEAL, PLATFORM_DIR, SRAM_DIR.
source [file join [file dirname [info script]] timing_common.tcl]

set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner [expr {[info exists ::env(ENDPOINTS_CORNER)] ? $::env(ENDPOINTS_CORNER) : "slow"}]
set bound [expr {[info exists ::env(ENDPOINTS_BOUND)] ? $::env(ENDPOINTS_BOUND) : 0.0}]
# A layout before the clock tree is timed with ideal clocks (ENDPOINTS_IDEAL=1), as the flow times it there.
lassign [dict get $corners $corner] cell_corner sram_corner
read_libraries $::env(PLATFORM_DIR) $::env(SRAM_DIR) $macros $cell_corner $sram_corner
read_def $::env(ENDPOINTS_DEF)
set ::clock_tree_built [expr {!([info exists ::env(ENDPOINTS_IDEAL)] && $::env(ENDPOINTS_IDEAL))}]
read_sdc $::env(ENDPOINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS BY UNIT
# A unit is the first two levels of the endpoint's instance path (u_trk.u_loop), or the first where the path
# has two. The clock gates that synthesis adds stand at the top level.
set units {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set instance [string map {\\ {}} $end]
    if {[string first / $instance] < 0} {
        set unit ports
    } else {
        set parts [split [string range $instance 0 [expr {[string last / $instance] - 1}]] .]
        set unit [expr {[llength $parts] > 2 ? "[lindex $parts 0].[lindex $parts 1]" : [lindex $parts 0]}]
        if {[llength $parts] == 1} {
            set unit [expr {[string match clockgate* $unit] ? "clock gates" : "top"}]
        }
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack $start $end]
    }
    lassign [dict get $units $unit] count worst worst_start worst_end
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $end
    }
    dict set units $unit [list $count $worst $worst_start $worst_end]
}

puts "ENDPOINTS $corner under [format %.3f $bound] ns: [llength $paths]"
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::units $a] 1] < [lindex [dict get $::units $b] 1] ? -1 : 1}
}}} [dict keys $units]] {
    lassign [dict get $units $unit] count worst worst_start worst_end
    puts [format "unit %-24s %5d endpoints, worst %7.3f ns  %s -> %s" $unit $count $worst $worst_start $worst_end]
}
puts "ENDPOINTS END"
