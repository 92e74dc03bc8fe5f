source [file join [file dirname [info script]] timing_common.tcl]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(CLOCK_CORNER)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# The SRAM clock pins of clk_core lead the registers' mean arrival by this much at the slow corner, and each
# clock's registers lie within sign-off's window for registers on port paths.
set lead_limit 1.1
set skew_limit 0.3

# DESIGN
read_layout $platform $sram_dir $macros $corner $::env(CLOCK_DEF) $::env(CLOCK_SDC)

# PARASITICS
# A routed layout is extracted; a placed one gets estimates.
set routed [is_routed]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(CLOCK_DEF)] clocks_$corner.spef]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ARRIVALS
proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set failed 0
set skew_faults {}
puts [format "CLOCKS AT THE %s CORNER (%s)" [string toupper $corner] [expr {$routed ? "extracted" : "estimated"}]]
puts [format "%-10s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns]
set sram_pins {}
foreach clock {clk_core clk_fe} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] ref_name] in $macros} {
            if {[get_full_name [get_property $pin clocks]] eq $clock} {
                dict set sram_pins [get_full_name $pin] [list $clock [midway_arrival $pin]]
            }
        } else {
            lappend registers [midway_arrival $pin]
        }
    }
    if {![llength $registers]} {
        puts "FAIL  $clock reaches no register"
        incr failed
        continue
    }
    lassign [summary $registers] count low mean high
    dict set means $clock $mean
    puts [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f" $clock $count $low $mean $high [expr {$high - $low}]]
    if {$high - $low > $skew_limit} {
        lappend skew_faults [format "%s registers %.3f ns apart, over %.1f ns" $clock [expr {$high - $low}] $skew_limit]
    }
}
foreach fault $skew_faults {
    puts "FAIL  $fault"
    incr failed
}

# SRAM LEAD
puts ""
puts [format "%-32s %-9s %10s %9s" "SRAM clock pin" clock arrival_ns lead_ns]
set least ""
foreach name [lsort [dict keys $sram_pins]] {
    lassign [dict get $sram_pins $name] clock time
    set lead [expr {[dict get $means $clock] - $time}]
    puts [format "%-32s %-9s %10.3f %9.3f" $name $clock $time $lead]
    if {$clock eq "clk_core" && ($least eq "" || $lead < $least)} {
        set least $lead
    }
}
if {[dict size $sram_pins] != 14 || $least eq ""} {
    puts "FAIL  found [dict size $sram_pins] SRAM clock pins, not 14"
    incr failed
} elseif {$corner eq "slow" && $least < $lead_limit} {
    puts [format "FAIL  SRAM lead %.3f ns, under %.1f ns" $least $lead_limit]
    incr failed
} else {
    puts [format "%s  SRAM lead %.3f ns, least over the clk_core SRAMs" [expr {$corner eq "slow" ? "PASS" : "INFO"}] $least]
}
if {$failed} {
    exit 1
}
