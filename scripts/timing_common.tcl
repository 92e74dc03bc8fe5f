proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# CORNERS
# Standard cell and SRAM Liberty corners
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# LIBRARIES
proc read_libraries {platform sram_dir macros cell_corner sram_corner} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
    }
}

# LAYOUT
proc read_layout {platform sram_dir macros corner def sdc} {
    lassign [dict get $::corners $corner] cell_corner sram_corner
    read_libraries $platform $sram_dir $macros $cell_corner $sram_corner
    read_def $def
    set ::clock_tree_built 1
    read_sdc $sdc
    source $platform/setRC.tcl
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# PARASITIC ANNOTATION
# Spare gates and unused SRAM outputs drive nets without loads, which carry no parasitics. Every other driver
# must have them. The failure message names the parasitics by source, a file or a view.
proc check_annotation {source} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    set listed 0
    set found 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
            incr found $count
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} {
            lappend bare $name
            continue
        }
        set net [$driver net]
        if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
            lappend bare $name
        }
    }
    if {$listed != $found} {
        fail "the annotation report lists $listed of the $found drivers it counts"
    }
    if {[llength $bare]} {
        fail "[llength $bare] loaded nets have no parasitics in $source: [lrange $bare 0 4]"
    }
}

# CLOCK ARRIVAL
# A pin's arrival is midway between its early and late arrival, as sign-off takes it.
proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
