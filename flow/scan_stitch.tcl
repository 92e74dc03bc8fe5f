source $::env(TSR_PLAN)

# DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through clock gates and buffers.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set flops {clk_core {} clk_fe {}}
set location {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock eq "NULL"} continue
    set source [clock_source [$clock getNet]]
    if {![dict exists $flops $source]} {
        utl::error FLW 970 "Scan flop [$inst getName] is clocked from '$source', neither clk_core nor clk_fe."
    }
    dict lappend flops $source $inst
    set box [$inst getBBox]
    dict set location $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# SYNCHRONIZERS
# A first stage takes its data from the other clock's flops, or is tied high as a reset synchronizer's is.
# Its second stage, the one flop that it feeds, follows it in the chain, so that no chain ends on a first stage
# and no first stage feeds anything else.
set domain_of {}
dict for {source insts} $flops {
    foreach inst $insts { dict set domain_of $inst $source }
}
set follower {}
foreach inst [dict keys $domain_of] {
    set from [driver_of [[$inst findITerm D] getNet]]
    if {$from eq ""} continue
    set source_inst [$from getInst]
    set foreign [expr {[dict exists $domain_of $source_inst] && [dict get $domain_of $source_inst] ne [dict get $domain_of $inst]}]
    set constant [string match sg13g2_tiehi [[$source_inst getMaster] getName]]
    if {!$foreign && !$constant} continue
    set loads {}
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1} {
        dict set follower $inst [lindex $loads 0]
    } elseif {$foreign} {
        utl::error FLW 971 "Synchronizer [$inst getName] feeds [llength $loads] flops, not one."
    }
}

# CHAINS
# Chains 0 to 6 take the clk_core flops in seven horizontal bands of equal count, chain 7 all clk_fe flops.
# Each chain starts at the east end of the upper half of its band, runs west, and comes back east along the
# lower half, so that both of its ends lie near the scan pins on the east edge.
proc by_location {insts location axis} {
    return [lmap pair [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [dict get $location $inst] $axis] }]] {
        lindex $pair 0
    }]
}

proc serpentine {insts location} {
    set by_y [by_location $insts $location 1]
    set half [expr {[llength $by_y] / 2}]
    set lower [by_location [lrange $by_y 0 [expr {$half - 1}]] $location 0]
    set upper [by_location [lrange $by_y $half end] $location 0]
    return [concat [lreverse $upper] $lower]
}

set chains {}
set core_flops [by_location [dict get $flops clk_core] $location 1]
set seconds [dict values $follower]
set core_flops [lmap inst $core_flops { if {$inst in $seconds} continue; set inst }]
set band [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [serpentine [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]] $location]
}
lappend chains [serpentine [lmap inst [dict get $flops clk_fe] { if {$inst in $seconds} continue; set inst }] $location]

set ordered {}
foreach chain $chains {
    set list {}
    foreach inst $chain {
        lappend list $inst
        while {[dict exists $follower $inst]} {
            set inst [dict get $follower $inst]
            lappend list $inst
        }
    }
    lappend ordered $list
}

# CHAIN ENDS
# The last flop of a chain drives its scan output, so a spare flop there could not be used by a later change.
# Spare flops at a chain's end move ahead of its last flop that is no synchronizer's second stage.
set ordered [lmap list $ordered {
    set tail {}
    while {[llength $list] > 1 && [regexp {^(spare_[0-9]+|eco_[a-z]+)_flop} [[lindex $list end] getName]]} {
        set tail [linsert $tail 0 [lindex $list end]]
        set list [lrange $list 0 end-1]
    }
    set at [expr {[llength $list] - 1}]
    while {$at > 0 && [lindex $list $at] in $seconds} {
        incr at -1
    }
    linsert $list $at {*}$tail
}]

# STITCH
# Every scan port gets a buffer, as the others got theirs in global placement. A scan input that drove nothing
# until now gets one here, next to its pin. A scan output was tied low until now: its buffer, or the port
# itself through a new buffer, now takes the chain's last flop, and the tie goes.
proc port_net {name} {
    upvar block block db db microns microns
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "[string map {[ _ ] {}} $name]_buffer"]
    set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 4000)}]
    $buffer setPlacementStatus PLACED
    return $inner
}

proc tie_of {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 972 "A scan output is driven by [expr {$driver eq "" ? "nothing" : [[$driver getInst] getName]}], not by a tie cell."
    }
    return [$driver getInst]
}

set enable [port_net scan_en]
set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $ordered {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $previous
        }
    }
    set last [lindex $chain end]
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $output]
    if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        set tie [tie_of $tie_net]
        $input disconnect
        if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        $input connect $previous
    } else {
        odb::dbInst_destroy [tie_of $output]
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output
        set box [$last getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    utl::report "Scan: chain $index on [dict get $domain_of $last], [llength $chain] flops, ends at [$last getName]"
    incr index
}
