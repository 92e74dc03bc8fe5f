# Routes the nets that the stepping B edit changed, and nothing else. The router would move neighbouring
# wires and clock trunks to make way, so in this scratch copy every other routed net becomes a special net
# whose shapes it must keep clear of. Only the changed nets' new wiring is taken from here.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 980 "Changed net $name is not in the edited layout."
    }
}

# BLOCKED SPARE PINS
# A spare output had no net in stepping A, so other wires could pass over it on Metal2 and leave the pin
# without a way in. Such a wire's net is routed again too.
set pins {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [[$iterm getInst] getName]
        if {![string match eco_* $inst] || ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        dict lappend pins [lindex [split $inst _] 1] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            $inst/[[$iterm getMTerm] getName]]
    }
}
set areas {}
dict for {cluster boxes} $pins {
    set area [lrange [lindex $boxes 0] 0 3]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [list [expr {min([lindex $area 0], $x0)}] [expr {min([lindex $area 1], $y0)}] \
            [expr {max([lindex $area 2], $x1)}] [expr {max([lindex $area 3], $y1)}]]
    }
    lappend areas $area $boxes
}
set released {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getName] in $changed} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set hit ""
    while {$hit eq "" && [$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
        foreach {area boxes} $areas {
            lassign $area x0 y0 x1 y1
            if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
            foreach box $boxes {
                lassign $box x0 y0 x1 y1 pin
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set hit $pin
                }
            }
        }
    }
    if {$hit ne ""} {
        lappend released [$net getName]
        utl::report "ECO route: [$net getName] crosses $hit and is routed again"
    }
}
foreach name $released {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set changed [concat $changed $released]
set file [open $::env(ECO_ROUTED_NETS) w]
puts $file [join $changed "\n"]
close $file

# HELD WIRES
# Each wire segment and each layer of a via becomes a fixed special shape of its net.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net FIXED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            foreach part [$via getBoxes] {
                odb::dbSBox_create $swire [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} continue
    hold_net $net
    lappend held $net
}
utl::report "ECO route: [llength $held] nets held, [llength $changed] nets to route"

# ROUTING
# No repair runs, and antennas are cured by metal bridges to another layer alone, never by a diode.
source $::env(FLOW_SCRIPTS)routing_layers.tcl
global_route -congestion_iterations 30 -verbose
detailed_route -no_timing -bridge_antennas -droute_end_iter 64 -output_drc $::env(ECO_DRC_REPORT) -verbose 1
check_antennas

# Only the new wiring leaves this copy, so the held shapes go before it is written.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $::env(ECO_ROUTED_DEF)
