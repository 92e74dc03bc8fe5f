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

# A pin that no clock reaches arrives at INF early and -INF late, which pass as numbers, so the times must be
# finite.
proc has_arrival {pin} {
    foreach property {arrival_min_rise arrival_max_rise} {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || !(abs($time) < Inf)} {
            return 0
        }
    }
    return 1
}

# Walks back from a clock pin through buffers and inverters to the cell or port where the clock is lost.
proc clock_stop {pin} {
    for {set step 0} {$step < 100} {incr step} {
        set net [$pin net]
        if {$net eq "NULL"} {
            return "no clock reaches the pin, which is on no net"
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            set port [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
            if {$port eq ""} {
                return "no clock reaches the pin, whose net has no driver"
            }
            return "no clock reaches the pin, which port [get_full_name $port] drives"
        }
        set instance [$driver instance]
        set cell [$instance liberty_cell]
        set clocked 0
        set held {}
        foreach input [get_pins -of_objects $instance -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                set clocked 1
            }
            set value [sta::pin_sim_logic_value $input]
            if {$value eq "0" || $value eq "1"} {
                dict lappend held $value [get_property $input lib_pin_name]
            }
        }
        set name "[get_full_name $instance] ([get_property $instance ref_name])"
        if {$clocked && [dict size $held]} {
            set inputs [lmap value [lsort [dict keys $held]] {
                format "%s held at %s" [join [dict get $held $value] " and "] $value
            }]
            return "the clock stops at $name with [join $inputs { and }] by constants"
        }
        if {$clocked} {
            return "the clock stops at $name"
        }
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set pin [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
            continue
        }
        set value [sta::pin_sim_logic_value $driver]
        set constant [expr {$value eq "0" || $value eq "1" ? " at constant $value" : ""}]
        return "no clock reaches the pin, which [get_property $driver lib_pin_name] of $name drives$constant"
    }
    return "no clock reaches the pin within $step buffers back"
}

set failed 0
set skew_faults {}
puts [format "CLOCKS AT THE %s CORNER (%s)" [string toupper $corner] [expr {$routed ? "extracted" : "estimated"}]]
puts [format "%-10s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns]
set sram_pins {}
foreach clock {clk_core clk_fe} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![has_arrival $pin]} {
            continue
        }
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

# UNCLOCKED REGISTERS
set stops {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![has_arrival $pin]} {
        dict lappend stops [clock_stop $pin] [get_full_name $pin]
        incr unclocked
    }
}
if {$unclocked} {
    puts "FAIL  $unclocked register clock pins have no clock arrival"
    incr failed
}
foreach reason [lsort [dict keys $stops]] {
    set names [lsort [dict get $stops $reason]]
    set more [expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]
    puts "FAIL  [llength $names] where $reason: [join [lrange $names 0 4]]$more"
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
