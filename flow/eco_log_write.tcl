# Cells are only reconnected, never added, removed, moved or resized. The wires of every net that changes are
# removed here and routed again in a scratch copy.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set changed {}
set max_fanout 8

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1201 "Net $name is not in the start database."
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1202 "Instance $name is not in the start database."
    }
    return $inst
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 1203 "Net [$net getName] has no driver."
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_tie {name} {
    return [regexp {^(eco_[a-z]+|spare_[0-9]+)_low[0-9]+$} $name]
}

proc register_q {name} {
    set net [find_net $name]
    set driver [driver_of $net]
    if {![[[$driver getInst] getMaster] isSequential] || [[$driver getMTerm] getName] ne "Q"} {
        utl::error FLW 1204 "$name is driven by [[$driver getInst] getName]/[[$driver getMTerm] getName], not a register's Q."
    }
    return [plain [$net getName]]
}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Moves a pin to another net, whatever its dont_touch mark
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

# A spare cell is free while every input is on a spare tie and its output drives nothing.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [load_count $net]} { return 0 }
        } elseif {$net eq "NULL" || ![is_tie [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc wire_pin {inst_name cell pin net_name} {
    set inst [find_inst $inst_name]
    if {[master_of $inst] ne $cell} {
        utl::error FLW 1205 "$inst_name is a [master_of $inst], not a $cell."
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![is_tie [$old getName]]} {
            utl::error FLW 1206 "$inst_name/$pin is on [$old getName], not on a spare tie."
        }
        lappend ::changed [$old getName]
    }
    set net [patch_net $net_name]
    if {![$iterm isOutputSignal] && [load_count $net] >= $::max_fanout} {
        utl::error FLW 1207 "$inst_name/$pin would be load [expr {[load_count $net] + 1}] of $net_name, over $::max_fanout."
    }
    if {$old ne "NULL"} {
        reconnect $iterm $net
    } else {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    lappend ::changed $net_name
}

# Every net that carries a net's value through buffers and inverters, with its polarity
proc repeater_tree {net {inverted 0}} {
    set tree [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {![regexp {^sg13g2_(buf_|inv_)} $master]} continue
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
            lappend tree {*}[repeater_tree $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
    }
    return $tree
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The wire that a net gains when it must also reach a cell: the cell's distance from the box of its pins
proc detour {net_name inst_name} {
    lassign [centre [[find_inst $inst_name] getBBox]] x y
    set xs {}
    set ys {}
    foreach iterm [[find_net $net_name] getITerms] {
        lassign [centre [$iterm getBBox]] pin_x pin_y
        lappend xs $pin_x
        lappend ys $pin_y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {max(0, [lindex $xs 0] - $x) + max(0, $x - [lindex $xs end]) +
        max(0, [lindex $ys 0] - $y) + max(0, $y - [lindex $ys end])}]
}

# LOG WRITE
# log_wr_valid[a] takes write_15 & frame_active & (ant_15 == a) at loop cycle 15, and write_15 carries the
# reference of cycle 13. The write also needs the reference of cycle 15, so write_15 & frame_ref_valid from a
# nand2 and an inverter of one general spare group takes write_15's place at the four write gates. Only logic
# loads move, not the next flop's scan input.
set log_write [register_q u_trk.u_loop.u_average.write_15]
set reference [register_q u_rec.u_frame.frame_ref_valid]

set loads {}
foreach iterm [[find_net $log_write] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
        utl::error FLW 1208 "write_15 drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], a register's data pin."
    }
    lappend loads $iterm
}
if {![llength $loads]} {
    utl::error FLW 1209 "write_15 has no logic load to move."
}

# The group nearest to write_15's pins whose nand2 and inverter are both free
set group ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_2$} [$inst getName]] || [master_of $inst] ne "sg13g2_nand2_1"} continue
    set name [string range [$inst getName] 0 end-2]
    set inverter [$block findInst ${name}_4]
    if {$inverter eq "NULL" || [master_of $inverter] ne "sg13g2_inv_1" || ![is_free $inst] || ![is_free $inverter]} continue
    set distance [detour $log_write [$inst getName]]
    if {$group eq "" || $distance < [lindex $group 0]} {
        set group [list $distance $name]
    }
}
if {$group eq ""} {
    utl::error FLW 1210 "No general spare group has a free nand2 and inverter."
}
lassign $group distance group
set gate ${group}_2
set inverter ${group}_4
utl::report [format "ECO: group %s, %.1f um from write_15's pins" $group [expr {$distance / double([$block getDbUnitsPerMicron])}]]

# The copy of the reference, in its own polarity and with room for a load, nearest to the gate
set copy ""
foreach link [repeater_tree [find_net $reference]] {
    lassign $link net polarity
    if {$polarity || [load_count $net] >= $max_fanout} continue
    set distance [detour [plain [$net getName]] $gate]
    if {$copy eq "" || $distance < [lindex $copy 0]} {
        set copy [list $distance [plain [$net getName]]]
    }
}
if {$copy eq ""} {
    utl::error FLW 1211 "No copy of frame_ref_valid has room for a load."
}
set reference_copy [lindex $copy 1]

set log_map [list \
    $gate     sg13g2_nand2_1 "log write, inverted"   [list A $log_write B $reference_copy Y eco_log_write_n] \
    $inverter sg13g2_inv_1   "log write, referenced" [list A eco_log_write_n Y eco_log_write] \
]
foreach {inst cell function pins} $log_map {
    foreach {pin net} $pins {
        wire_pin $inst $cell $pin $net
    }
    utl::report [format "%-16s %-16s %-26s %s" $inst $cell $function $pins]
}

set target [find_net eco_log_write]
foreach iterm $loads {
    reconnect $iterm $target
}
if {[load_count $target] > $max_fanout} {
    utl::error FLW 1212 "eco_log_write would have [load_count $target] loads, over $max_fanout."
}
lappend changed $log_write eco_log_write
utl::report "ECO: [llength $loads] loads of write_15 moved to eco_log_write"

# CHECKS
# Both cells must have left their ties, and every net of the change must have one driver and a load.
foreach {inst cell function pins} $log_map {
    foreach iterm [[find_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_tie [$net getName]]} {
            utl::error FLW 1213 "$inst/[[$iterm getMTerm] getName] is still tied to [$net getName]."
        }
    }
}
foreach name [lsort -unique $changed] {
    if {[is_tie $name]} continue
    set drivers 0
    set loads 0
    foreach iterm [[find_net $name] getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || !$loads || [load_count [find_net $name]] > $max_fanout} {
        utl::error FLW 1214 "Net $name has $drivers drivers and [load_count [find_net $name]] loads."
    }
}

# TIMING
# The path through the new gates is timed at the slow corner on placement estimates with the level's final
# constraints.
foreach library $::env(ECO_LIBERTY) {
    read_liberty $library
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)
estimate_parasitics -placement
set path [find_timing_paths -through [get_nets eco_log_write] -path_delay max]
if {![llength $path]} {
    utl::error FLW 1215 "No timed path passes the log write's gate."
}
set slack [get_property $path slack]
utl::report [format "ECO timing: log write slack %6.3f ns" $slack]
if {$slack < 0.0} {
    utl::error FLW 1216 "The log write misses setup: slack $slack ns."
}

# WIRES
set changed [lsort -unique [lmap name $changed { plain $name }]]
foreach name $changed {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: [llength $changed] nets to route"

set file [open $::env(ECO_NETS) w]
puts $file [join $changed "\n"]
close $file
write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
