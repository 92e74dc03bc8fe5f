source [file join [file dirname [info script]] timing_common.tcl]
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set required [expr {[info exists ::env(CLAMP_REQUIRED)] ? $::env(CLAMP_REQUIRED) : 3.0}]
set spef [expr {[info exists ::env(CLAMP_SPEF)] ? $::env(CLAMP_SPEF) : ""}]
set shown 5

# DESIGN
# Slow corner only, as the reserve is a setup figure.
if {[catch {
    set platform $::env(PLATFORM_DIR)
    set sram_dir $::env(SRAM_DIR)
    set out_dir $::env(CLAMP_DIR)
    set def $::env(CLAMP_DEF)
    set sdc $::env(CLAMP_SDC)
    file mkdir $out_dir
    read_libraries $platform $sram_dir $macros {*}[dict get $corners slow]
    read_def $def
} message]} {
    fail "cannot read the design: $message"
}
if {![string is double -strict $required]} {
    fail "required slack '$required' is no number"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# Without a SPEF the layout is extracted with the single model of the rules file, as the clock report does.
if {![is_routed]} {
    fail "$def has no routed nets"
}
if {$spef eq ""} {
    set view extracted
    set spef [file join $out_dir clamp_slow.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} else {
    set view "SPEF [file tail $spef]"
}
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}

# A loaded net without parasitics makes the slack come out too large.
check_annotation $view

# START FLOPS
set starts {}
set bits {}
set names {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[regexp {(^|\.)u_loop\.(.*\.)?loop_corr\[(\d+)\]} [get_full_name $cell] -> _ _ bit]} {
        dict set starts $bit $cell
        lappend bits $bit
        lappend names [get_full_name $cell]
    }
}
if {[lsort -integer $bits] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
    fail "found [llength $bits] loop_corr flops, not bits 0 to 11: [lsort -dictionary $names]"
}

# PATHS
# Scan data pins are left out: their setup checks stand even with scan_en held low, and they carry no
# functional data. The two clocks have no common period, which only matters for paths this check does not
# ask for.
suppress_message STA 1010
set ends {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SCD SCE}} {
        lappend ends $pin
    }
}

# One worst path per end point, so the list names distinct registers.
set paths [find_timing_paths -path_delay max -from [dict values $starts] -to $ends \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timed path from loop_corr to a register"
}

set rows {}
foreach path $paths {
    lappend rows [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}
set rows [lsort -real -index 2 $rows]

set integrator 0
set other {}
foreach row $rows {
    if {[regexp {u_loop\.(.*\.)?(g_bank\[\d\]\.eps_q|out_sum)\[} [lindex $row 1]]} {
        incr integrator
    } else {
        lappend other [lindex $row 1]
    }
}

puts ""
puts "CLAMP PATHS AT THE SLOW CORNER ($view)"
puts [format "%-18s %d" "start flops" [dict size $starts]]
puts [format "%-18s %d" "end points" [llength $rows]]
puts [format "%-18s %d" "  delay integrator" $integrator]
foreach end $other {
    puts [format "%-18s %s" "  other" $end]
}

puts ""
puts [format "%-14s %9s" "start" slack_ns]
foreach bit [lsort -integer [dict keys $starts]] {
    set worst [find_timing_paths -path_delay max -from [dict get $starts $bit] -to $ends -group_path_count 1]
    if {![llength $worst]} {
        fail "no timed path from loop_corr\[$bit\] to a register"
    }
    puts [format "%-14s %9.3f" "loop_corr\[$bit\]" [get_property [lindex $worst 0] slack]]
}

puts ""
puts [format "%-48s %-56s %9s" start end slack_ns]
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
    lassign $row start end slack
    puts [format "%-48s %-56s %9.3f" $start $end $slack]
}

# VERDICT
if {!$integrator} {
    fail "no path from loop_corr reaches the eps banks or out_sum"
}
set worst [lindex $rows 0 2]
if {![string is double -strict $worst]} {
    fail "clamp path slack '$worst' is no number"
}
set line [format "clamp path slack %.3f ns (required %.2f)" $worst $required]
if {$worst < $required} {
    fail $line
}
puts "PASS  $line"
