set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set def $::env(GRID_DEF)
set power_report $::env(GRID_POWER)
set out_dir $::env(GRID_OUT)
set pitches [expr {[info exists ::env(GRID_PITCHES)] ? $::env(GRID_PITCHES) : {whole 100 200 400 700 middle}}]
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set nets {VDD VSS}
set supply 1.2
set power_tolerance 0.01
# Each crossing is a square of this side, about the width of a chip TopMetal2 strap. The analysis ties the
# TopMetal1 nodes inside it to the supply, or the nearest node where none lies inside.
set crossing_size 10.0

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

file mkdir $out_dir

# LAYOUT
if {[catch {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_def $def
} message]} {
    fail "cannot read the layout: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The analysis adds the timing session's power of every Liberty cell to the power set for the instance, and
# its printed total counts the set power alone. No Liberty is read, so the report's power is the only load.
if {[llength [get_libs -quiet *]]} {
    fail "a Liberty library is loaded, whose power the analysis would add to the report's"
}

# RESISTANCES
# The analysis takes the technology LEF's sheet and cut resistances wherever no layer RC is set. The
# platform's wire RC is for signal timing and is never set here, and each run is held to the LEF's values.
set kit {}
puts "RESISTANCES"
foreach layer [[ord::get_db_tech] getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT} || [$layer getName] eq "Cont"} {
        continue
    }
    if {[$layer getResistance] <= 0} {
        fail "[$layer getName] has no resistance in the technology LEF"
    }
    dict set kit [$layer getName] [$layer getResistance]
    set unit [expr {$type eq "ROUTING" ? "ohm/square" : "ohm/cut"}]
    puts [format "  %-10s %8.4f %s" [$layer getName] [$layer getResistance] $unit]
}

# INSTANCE POWER
# Each instance draws the sum of its internal, switching and leakage power, and the analysis's total is held
# to the sum of the report's total column. An instance off the grid or a total that disagrees with its parts
# then fails.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
if {[catch {open $power_report} in]} {
    fail "cannot read $power_report: $in"
}
set header [gets $in]
if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} "\t"]} {
    fail "$power_report has the header '$header'"
}
set report_total 0.0
set line_number 1
array set seen {}
while {[gets $in line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        fail "unparsed line $line_number of $power_report: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "unparsed line $line_number of $power_report: $line"
        }
    }
    if {![dict exists $instances $name]} {
        fail "$name of $power_report is not in $def"
    }
    if {[info exists seen($name)]} {
        fail "$name is listed twice in $power_report"
    }
    set seen($name) 1
    set inst [dict get $instances $name]
    if {[[$inst getMaster] getName] ne $cell} {
        fail "$name is [[$inst getMaster] getName] in $def and $cell in $power_report"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$internal + $switching + $leakage}]
    set report_total [expr {$report_total + $total}]
}
close $in
if {[array size seen] != [dict size $instances]} {
    fail "$power_report lists [array size seen] of the [dict size $instances] instances of $def"
}
puts [format "POWER %d instances, %.4f mW in %s" [array size seen] [expr {$report_total * 1e3}] $power_report]

# STRAPS
proc straps {block net} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[$box getDX] >= [$box getDY]} {
                fail "$net has a TopMetal1 shape that is not an upright strap at\
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] um"
            }
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $found]} {
        fail "$net has no TopMetal1 straps"
    }
    return [lsort -real -index 0 $found]
}

# CROSSINGS
# The chip's TopMetal2 straps run across the whole die, centred on its height, so that no point of a strap
# lies farther than half a pitch from a crossing. Crossings placed otherwise along the straps give more drop,
# most where the last one lies a whole pitch short of a strap end. The whole-strap case abuts crossings.
proc crossings {pitch low high size} {
    set middle [expr {($low + $high) / 2.0}]
    if {$pitch eq "middle"} {
        return [list $middle]
    }
    if {$pitch eq "whole"} {
        set pitch $size
    }
    if {![string is double -strict $pitch] || $pitch <= 0} {
        fail "pitch $pitch is neither a length in um nor whole or middle"
    }
    set count [expr {int(ceil(($high - $low) / $pitch))}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [expr {$middle + ($index - ($count - 1) / 2.0) * $pitch}]
    }
    return $places
}

proc write_sources {path straps places size voltage} {
    set out [open $path w]
    set count 0
    foreach strap $straps {
        lassign $strap x low high
        set hits 0
        foreach y $places {
            if {$y >= $low && $y <= $high} {
                puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
                incr hits
            }
        }
        if {!$hits} {
            close $out
            fail "no crossing falls on the strap at x $x"
        }
        incr count $hits
    }
    close $out
    return $count
}

# ANALYSIS
proc analyze {net pitch sources count} {
    global report_total power_tolerance supply kit
    utl::redirectStringBegin
    set failed [catch {analyze_power_grid -net $net -vsrc $sources} message]
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
        if {![regexp {^(\[DEBUG|Layer resistance:|  \S+: \S+ Ohm per )} $line]} {
            puts $line
        }
    }
    if {$failed} {
        fail "the analysis of $net at $pitch did not finish: $message"
    }
    foreach {key pattern} {
        power {Total power\s*:\s*(\S+) W}
        drop {Worstcase IR drop\s*:\s*(\S+) V}
        nodes {Source nodes: (\d+)}
    } {
        if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
            fail "the analysis of $net at $pitch reports no [string map {nodes {source nodes}} $key]"
        }
        set $key $value
    }
    set used {}
    foreach {-> layer value} [regexp -all -inline -line {^  (\S+): (\S+) Ohm per (?:square|cut)$} $text] {
        dict set used $layer $value
    }
    dict for {layer value} $kit {
        set taken [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0.0}]
        if {abs($taken - $value) > 1e-6 * $value} {
            fail "the analysis of $net at $pitch takes $taken ohm for $layer, the LEF $value"
        }
    }
    if {$nodes < $count} {
        fail "$net at $pitch ties $nodes grid nodes to its $count crossings"
    }
    set error [expr {abs($power - $report_total) / $report_total}]
    if {$error > $power_tolerance} {
        fail [format "%s at %s: the analysis draws %.3g mW, the report totals %.4f mW (%.2f%% apart)" \
            $net $pitch [expr {$power * 1e3}] [expr {$report_total * 1e3}] [expr {$error * 100}]]
    }
    return [list $drop $nodes $power]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
# The count of source nodes and the layer resistances are printed only at these debug levels
set_debug_level PSM solve 3
set_debug_level PSM resistance 1

set die [$block getDieArea]
set die_low [expr {double([$die yMin]) / $dbu}]
set die_high [expr {double([$die yMax]) / $dbu}]
set results {}
foreach pitch $pitches {
    set places [crossings $pitch $die_low $die_high $crossing_size]
    foreach net $nets {
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        set sources [file join $out_dir sources_${net}_$pitch.csv]
        set count [write_sources $sources [straps $block $net] $places $crossing_size $voltage]
        lassign [analyze $net $pitch $sources $count] drop nodes power
        set line [format "drop %-6s %-3s %4d crossings %5d nodes %6.3g mW %6.3g mV %6.3f %%" $pitch $net \
            $count $nodes [expr {$power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
        puts $line
        lappend results $line
    }
}

# SUMMARY
puts "IR SWEEP $def"
puts [join $results "\n"]
puts "IR SWEEP END"
