source [file join [file dirname [info script]] timing_common.tcl]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(PORT_CORNER)
set sdc $::env(PORT_SDC)
set view [expr {[info exists ::env(PORT_VIEW)] ? $::env(PORT_VIEW) : ""}]
set resolved [expr {[info exists ::env(PORT_RESOLVED_SDC)] ? $::env(PORT_RESOLVED_SDC) : ""}]
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# DESIGN
if {![dict exists $corners $corner]} {
    fail "no corner $corner"
}
lassign [dict get $corners $corner] cell_corner sram_corner

# The flat design is the handed netlist with its SPEF.
proc read_flat {platform sram_dir macros cell_corner sram_corner} {
    set netlist $::env(PORT_NETLIST)
    set spef $::env(PORT_SPEF)
    if {[catch {
        read_libraries $platform $sram_dir $macros $cell_corner $sram_corner
        read_verilog $netlist
        link_design tsr_top
        read_spef $spef
    } message]} {
        fail "cannot read the design: $message"
    }
    check_annotation $spef
}

# The view is the block's LEF and Liberty as the chip reads them, one instance in a wrapper whose ports carry
# the block's names, so that the handed constraints and their driving cells and loads apply at its pins.
proc read_view {platform view cell_corner} {
    set lef $::env(PORT_VIEW_LEF)
    set wrapper $::env(PORT_WRAPPER)
    if {[catch {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $lef
        read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
        read_liberty $view
    } message]} {
        fail "cannot read the view: $message"
    }
    set cell [get_lib_cells -quiet tsr_top]
    if {[llength $cell] != 1} {
        fail "$view has no cell tsr_top"
    }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {$direction ni {input output}} {
            fail "$view: port [get_name $port] is $direction"
        }
        set name [get_name $port]
        set range ""
        if {[$port is_bus] && ![regexp {\[\d+:\d+\]$} [$port bus_name] range]} {
            fail "$view: bus [$port bus_name] has no range"
        }
        lappend names $name
        lappend declarations "    $direction $range $name;"
        lappend connections "        .$name\($name\)"
    }
    $ports finish
    set out [open $wrapper w]
    puts $out "module tsr_top_view ([join $names {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "    tsr_top u_view (\n[join $connections ",\n"]);"
    puts $out "endmodule"
    close $out
    if {[catch {
        read_verilog $wrapper
        link_design tsr_top_view
    } message]} {
        fail "cannot link the view: $message"
    }
    # The handed constraints name tsr_top as the current design, which here is the wrapper's one cell.
    suppress_message STA 347
}

if {$view eq ""} {
    read_flat $platform $sram_dir $macros $cell_corner $sram_corner
} else {
    read_view $platform $view $cell_corner
}

# CONSTRAINTS
# The clocks are propagated before the constraints are read, so that budgets counted from the mean register
# arrival see the built tree.
set ::clock_tree_built 1
if {[catch {
    source $sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "cannot read $sdc: $message"
}
suppress_message STA 1010

# RESOLVED CONSTRAINTS
# Each port delay that counts from a reference pin is written as a plain number against the clock at the
# port: an input's budget plus the pin's clock arrival, an output's budget less it.
proc resolve_delay {command delay before pin after} {
    set words "$before $after"
    set edge [expr {[regexp {(^| )-clock_fall( |$)} $words] ? "fall" : "rise"}]
    regsub -all {(^| )-(min|max)(?= |$)} $before {} before
    regsub -all {(^| )-(min|max)(?= |$)} $after {} after
    set sides [regexp -all -inline {(?:^| )-(?:min|max)(?= |$)} $words]
    set sides [expr {[llength $sides] ? [string map {- {}} [string trim [join $sides]]] : {min max}}]
    set lines {}
    foreach side $sides {
        set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
        if {![string is double -strict $arrival]} {
            fail "no clock arrival at reference pin $pin"
        }
        if {[regexp {\[get_clocks \{([^\}]+)\}\]} $words -> clock]} {
            dict set ::arrivals "$clock $side $edge" [list $pin $arrival]
        }
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend lines [format "%s %.6f %s -%s %s" $command $value [string trim $before] $side [string trim $after]]
    }
    return $lines
}

proc resolve {path source corner} {
    set raw $path.raw
    write_sdc -no_timestamp -digits 6 $raw
    set in [open $raw]
    set text [read $in]
    close $in
    file delete $raw
    set ::arrivals {}
    set lines {}
    set counted 0
    foreach line [split [string map {"\\\n" " "} $text] "\n"] {
        if {[regexp {^set_driving_cell } $line]} {
            regsub { -library \S+} $line {} line
        }
        if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
                -> command delay before pin after]} {
            set line [join [resolve_delay $command $delay $before $pin $after] "\n"]
            incr counted
        } elseif {[regexp {reference_pin|^source } $line]} {
            fail "unresolved line in the written constraints: $line"
        }
        lappend lines $line
    }
    set out [open $path w]
    puts $out "# $source at the $corner corner, with every port delay counted from the clock at the port. The budgets"
    puts $out "# count from the layout's mean register arrival, taken at these registers:"
    foreach key [lsort [dict keys $::arrivals]] {
        lassign [dict get $::arrivals $key] pin arrival
        puts $out [format "#   %-16s %.6f ns at %s" $key $arrival $pin]
    }
    puts $out [join $lines "\n"]
    close $out
    return $counted
}

if {$resolved ne ""} {
    set count [resolve $resolved [file tail $sdc] $corner]
    puts "RESOLVED $count port delays into $resolved"
}

# PORT SLACK
# Worst setup and hold slack of the paths that start at each input or end at each output. Clocks and the
# pins held by case analysis are left out.
proc worst {port side} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set found ""
    foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}

set skipped {scan_en test_mode}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
puts "PORT SLACK $corner"
foreach name [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$name in $skipped} {
        continue
    }
    set port [get_ports $name]
    set slacks {}
    foreach side {max min} {
        set slack [worst $port $side]
        if {$slack eq ""} {
            lappend slacks untimed
        } else {
            lappend slacks [format %.6f $slack]
        }
    }
    puts [format "port %-16s %-6s %12s %12s" $name [get_property $port direction] {*}$slacks]
}
puts "PORT SLACK END"
