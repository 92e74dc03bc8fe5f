# Cells are only reconnected, never added, removed, moved or resized. The wires of every net that changes are
# removed here and routed again in a scratch copy.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set changed {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1101 "Net $name is not in stepping C's database."
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1102 "Instance $name is not in stepping C's database."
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
    utl::error FLW 1103 "Net [$net getName] has no driver."
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_tie {name} {
    return [regexp {^(eco_[a-z]+|spare_[0-9]+)_low[0-9]+$} $name]
}

# The net of a register's output, found by the register's name, which synthesis keeps.
proc register_q {name} {
    set net [find_net $name]
    set driver [driver_of $net]
    if {![[[$driver getInst] getMaster] isSequential] || [[$driver getMTerm] getName] ne "Q"} {
        utl::error FLW 1104 "$name is driven by [[$driver getInst] getName]/[[$driver getMTerm] getName], not a register's Q."
    }
    return [plain [$net getName]]
}

proc sram_pin_net {sram pin} {
    set net [[[find_inst $sram] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1105 "$sram/$pin is not connected."
    }
    return $net
}

# A net of the change: an existing one by name, or a new one
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Moves a pin to another net, or off its net, whatever its dont_touch mark.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# Loads of a net as the constraints count them, antenna diodes and ports included
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

set max_fanout 8

# Connects one pin of a spare cell, after checking its cell, that the pin is a free spare input or output, and
# that an input leaves its net within the fanout limit.
proc wire_pin {inst_name cell pin net_name} {
    set inst [find_inst $inst_name]
    if {[master_of $inst] ne $cell} {
        utl::error FLW 1106 "$inst_name is a [master_of $inst], not a $cell."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1107 "$inst_name has no pin $pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![is_tie [$old getName]]} {
            utl::error FLW 1108 "$inst_name/$pin is on [$old getName], not on a spare tie."
        }
        lappend ::changed [$old getName]
    }
    set net [patch_net $net_name]
    if {![$iterm isOutputSignal] && [load_count $net] >= $::max_fanout} {
        utl::error FLW 1122 "$inst_name/$pin would be load [expr {[load_count $net] + 1}] of $net_name, over $::max_fanout."
    }
    reconnect $iterm $net
    lappend ::changed $net_name
}

proc wire_map {map} {
    foreach {inst cell function pins} $map {
        foreach {pin net} $pins {
            wire_pin $inst $cell $pin $net
        }
        utl::report [format "%-16s %-16s %-26s %s" $inst $cell $function $pins]
    }
}

# The nets from a net back to its gate through buffers and inverters, each with its polarity
proc repeater_chain {net} {
    set chain [list [list $net 0]]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[driver_of $net] getInst]
        set master [master_of $driver]
        if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
            return $chain
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [[$driver findITerm A] getNet]
        lappend chain [list $net $inverted]
    }
    utl::error FLW 1112 "No gate within 64 repeaters of [$net getName]."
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

# The copies of a register's output in one polarity that have room for another load
proc copies_with_room {name inverted} {
    set copies {}
    foreach link [repeater_tree [find_net $name]] {
        lassign $link net polarity
        if {$polarity == $inverted && [load_count $net] < $::max_fanout} {
            lappend copies [plain [$net getName]]
        }
    }
    if {![llength $copies]} {
        utl::error FLW 1125 "No copy of $name with polarity $inverted has room for a load."
    }
    return $copies
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The wire that a net gains when it must also reach a cell: the cell's distance from the box of its pins.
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

proc nearest {net_name inst_names} {
    set best ""
    foreach name $inst_names {
        set distance [detour $net_name $name]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return [lindex $best 1]
}

proc nearest_net {net_names inst_name} {
    set best ""
    foreach name $net_names {
        set distance [detour $name $inst_name]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return [lindex $best 1]
}

# NETS OF STEPPING C
# The limit reads the correction register and its valid bit and the count the frame's start pulse and running
# flag, all by their registers' names.
for {set bit 0} {$bit < 12} {incr bit} {
    set corr($bit) [register_q "u_trk.u_loop.u_update.loop_corr\[$bit\]"]
}
set corr_valid [register_q u_trk.u_loop.u_update.valid_11]
set frame_start [register_q u_rec.u_frame.frame_start]
set frame_active [register_q u_rec.u_frame.frame_active]
set reference [register_q u_rec.u_frame.frame_ref_valid]
set log_write [register_q u_trk.u_loop.u_average.write_15]

# Trailer beat 0 is state 6 of the record builder. The builder's state bits have no room for another load, so
# the selection comes from synthesis's own select net of that state (_01277_, which feeds bit 23's gate) and
# the inverters before it. The cluster's inverter reads the inverted copy nearest to it with room for a load.
set trailer_inverter spare_33_4
set copies {}
foreach link [repeater_chain [find_net _01277_]] {
    lassign $link net inverted
    if {$inverted && [load_count $net] < $max_fanout} {
        lappend copies [plain [$net getName]]
    }
}
set trailer_n [nearest_net $copies $trailer_inverter]
if {$trailer_n eq ""} {
    utl::error FLW 1123 "No inverted copy of the trailer selection has room for a load."
}

# COUNT FLOPS
# The count's flops must run in every cycle, so each clock pin must reach clk_core through buffers alone.
proc check_clock {inst_name} {
    set net [[[find_inst $inst_name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} break
        set port [$net getBTerms]
        if {[llength $port]} {
            if {[[lindex $port 0] getName] ne "clk_core"} break
            return
        }
        set driver [[driver_of $net] getInst]
        if {![string match sg13g2_buf_* [master_of $driver]]} {
            utl::error FLW 1109 "The clock of $inst_name passes [$driver getName] ([master_of $driver])."
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 1110 "The clock of $inst_name does not reach clk_core."
}

set count_bits 7
for {set bit 0} {$bit < $count_bits} {incr bit} {
    set flop eco_count_flop[expr {$bit + 1}]
    check_clock $flop
    if {[[[find_inst $flop] findITerm RESET_B] getNet] eq "NULL"} {
        utl::error FLW 1111 "$flop has no reset."
    }
    set count($bit) [plain [[[[find_inst $flop] findITerm Q] getNet] getName]]
}

# LIMIT CLUSTER
# over = (s ? !(b10 & b9 & b8) : (b10 | b9 | b8 & |b[7:0])) is the clamp's limit condition for the 12-bit
# correction, and it counts only with the valid bit. The buffer drives it across the die to the count cluster.
set limit_map [list \
    eco_limit_1  sg13g2_nor2_1  "b0 or b1, inverted"        [list A $corr(0) B $corr(1) Y eco_limit_nor01] \
    eco_limit_2  sg13g2_nor2_1  "b2 or b3, inverted"        [list A $corr(2) B $corr(3) Y eco_limit_nor23] \
    eco_limit_3  sg13g2_nor2_1  "b4 or b5, inverted"        [list A $corr(4) B $corr(5) Y eco_limit_nor45] \
    eco_limit_4  sg13g2_nor2_1  "b6 or b7, inverted"        [list A $corr(6) B $corr(7) Y eco_limit_nor67] \
    eco_limit_6  sg13g2_nand2_1 "any of b3 to b0"           [list A eco_limit_nor01 B eco_limit_nor23 Y eco_limit_any03] \
    eco_limit_7  sg13g2_nand2_1 "any of b7 to b4"           [list A eco_limit_nor45 B eco_limit_nor67 Y eco_limit_any47] \
    eco_limit_12 sg13g2_a21oi_1 "not (b8 and any03 or b10)" [list A1 $corr(8) A2 eco_limit_any03 B1 $corr(10) Y eco_limit_small_a] \
    eco_limit_13 sg13g2_a21oi_1 "not (b8 and any47 or b9)"  [list A1 $corr(8) A2 eco_limit_any47 B1 $corr(9) Y eco_limit_small_b] \
    eco_limit_8  sg13g2_nand2_1 "positive value above 256"  [list A eco_limit_small_a B eco_limit_small_b Y eco_limit_above] \
    eco_limit_9  sg13g2_nand2_1 "b10 and b9, inverted"      [list A $corr(10) B $corr(9) Y eco_limit_nand109] \
    eco_limit_15 sg13g2_inv_1   "b10 and b9"                [list A eco_limit_nand109 Y eco_limit_and109] \
    eco_limit_10 sg13g2_nand2_1 "negative value below -256" [list A eco_limit_and109 B $corr(8) Y eco_limit_below] \
    eco_limit_17 sg13g2_mux2_1  "over, by the sign"         [list A0 eco_limit_above A1 eco_limit_below S $corr(11) X eco_limit_over] \
    eco_limit_19 sg13g2_and2_1  "applied and over"          [list A eco_limit_over B $corr_valid X eco_limit_limited] \
    eco_limit_21 sg13g2_buf_2   "driver to the count"       [list A eco_limit_limited X eco_limit_to_count] \
]

# COUNT CLUSTER
# A frame can start while the ended frame's last corrections are still in the loop's pipeline. The frame's
# reference is low from its start until its first lock, so a correction counts only with frame_active and
# frame_ref_valid both high. A nor2 of the general group beside the record builder takes the inverted copies of
# both that are nearest to it.
set locked_gate spare_33_3
set active_n [nearest_net [copies_with_room $frame_active 1] $locked_gate]
set reference_n [nearest_net [copies_with_room $reference 1] $locked_gate]

# step = limited & frame_active & frame_ref_valid & !(count == 127), and bit i toggles with step when bits i-1
# to 0 are all one.
# The frame start clears the count with priority: next_i = !frame_start & (count_i xor toggle_i). The start
# pulse reaches the seven next-bit gates through two inverters, since the cluster's three _2 buffers serve the
# write data. The trailer selection's inverter is in the general group beside the record builder.
set count_map [list \
    $locked_gate sg13g2_nor2_1  "running and referenced"    [list A $active_n B $reference_n Y eco_count_locked] \
    eco_count_9  sg13g2_and2_1  "limited in the frame"      [list A eco_limit_to_count B eco_count_locked X eco_count_enable] \
    eco_count_1  sg13g2_and2_1  "bits 1 to 0 all one"       [list A $count(0) B $count(1) X eco_count_ones1] \
    eco_count_2  sg13g2_and2_1  "bits 2 to 0 all one"       [list A eco_count_ones1 B $count(2) X eco_count_ones2] \
    eco_count_3  sg13g2_and2_1  "bits 3 to 0 all one"       [list A eco_count_ones2 B $count(3) X eco_count_ones3] \
    eco_count_4  sg13g2_and2_1  "bits 4 to 0 all one"       [list A eco_count_ones3 B $count(4) X eco_count_ones4] \
    eco_count_5  sg13g2_and2_1  "bits 5 to 0 all one"       [list A eco_count_ones4 B $count(5) X eco_count_ones5] \
    eco_count_15 sg13g2_nand2_1 "below 127"                 [list A eco_count_ones5 B $count(6) Y eco_count_open] \
    eco_count_10 sg13g2_and2_1  "step"                      [list A eco_count_enable B eco_count_open X eco_count_step] \
    eco_count_6  sg13g2_and2_1  "toggle bit 1"              [list A eco_count_step B $count(0) X eco_count_toggle1] \
    eco_count_7  sg13g2_and2_1  "toggle bit 2"              [list A eco_count_step B eco_count_ones1 X eco_count_toggle2] \
    eco_count_8  sg13g2_and2_1  "toggle bit 3"              [list A eco_count_step B eco_count_ones2 X eco_count_toggle3] \
    eco_count_11 sg13g2_and2_1  "toggle bit 4"              [list A eco_count_step B eco_count_ones3 X eco_count_toggle4] \
    eco_count_12 sg13g2_and2_1  "toggle bit 5"              [list A eco_count_step B eco_count_ones4 X eco_count_toggle5] \
    eco_count_13 sg13g2_and2_1  "toggle bit 6"              [list A eco_count_step B eco_count_ones5 X eco_count_toggle6] \
    eco_count_43 sg13g2_inv_1   "frame start, inverted"     [list A $frame_start Y eco_count_clear_n] \
    eco_count_44 sg13g2_inv_1   "frame start driver"        [list A eco_count_clear_n Y eco_count_clear] \
    $trailer_inverter sg13g2_inv_1 "trailer beat 0"         [list A $trailer_n Y eco_count_trailer] \
]
for {set bit 0} {$bit < $count_bits} {incr bit} {
    set toggle [expr {$bit ? "eco_count_toggle$bit" : "eco_count_step"}]
    lappend count_map \
        eco_count_[expr {27 + $bit}] sg13g2_xnor2_1 "bit $bit kept, inverted" [list A $count($bit) B $toggle Y eco_count_kept$bit] \
        eco_count_[expr {17 + $bit}] sg13g2_nor2_1 "next bit $bit" [list A eco_count_clear B eco_count_kept$bit Y eco_count_next$bit] \
        eco_count_flop[expr {$bit + 1}] sg13g2_sdfrbpq_1 "count bit $bit" [list D eco_count_next$bit]
}

wire_map $limit_map
wire_map $count_map

# LOG WRITES
# A log write of the ended frame's last subchirp can reach a frame started a few cycles later, because the
# reference of loop cycle 13 can still be the ended frame's. The write also needs the reference of cycle 15:
# write_15 & frame_ref_valid, from the general group nearest to the write's two gates, with the copy of the
# reference nearest to it. Only the write's logic moves to the new net, not the next flop's scan input.
set log_map [list \
    spare_119_2  sg13g2_nand2_1 "log write, inverted"       [list A $log_write B [nearest_net [copies_with_room $reference 0] spare_119_2] Y eco_log_write_n] \
    spare_119_4  sg13g2_inv_1   "log write, referenced"     [list A eco_log_write_n Y eco_log_write] \
]
wire_map $log_map

set target [find_net eco_log_write]
set moved 0
foreach iterm [[find_net $log_write] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $pin in {SCD SCE} || [$inst getName] eq "spare_119_2"} continue
    if {[[$inst getMaster] isSequential]} {
        utl::error FLW 1126 "write_15 drives [$inst getName]/$pin, a register's data pin."
    }
    reconnect $iterm $target
    incr moved
}
if {!$moved} {
    utl::error FLW 1127 "write_15 has no logic load to move."
}
lappend changed $log_write eco_log_write
utl::report "ECO: $moved loads of write_15 moved to eco_log_write"

# WRITE DATA BITS 16 TO 22
# Each frame buffer's data pin is reached from the bit's gate through a chain of buffers and inverters, and the
# chains of the two frame buffers share their first part. One gate serves both frame buffers, so it goes on a
# net of the shared part. The bit is zero in trailer beat 0.

# Candidate nets of each bit, by polarity. Every load of a candidate must belong to the chains: a repeater, a
# frame buffer's pin or its antenna diode.
set data_bits {16 17 18 19 20 21 22}
foreach bit $data_bits {
    set south [repeater_chain [sram_pin_net u_frb_sram1.u_macro "A_DIN\[$bit\]"]]
    set north [lmap link [repeater_chain [sram_pin_net u_frb_sram0.u_macro "A_DIN\[$bit\]"]] {
        [lindex $link 0] getName
    }]
    set taps($bit,0) {}
    set taps($bit,1) {}
    set shared 0
    foreach link $south {
        lassign $link net inverted
        if {!$shared && [lsearch -exact $north [$net getName]] >= 0} {
            set shared 1
        }
        if {!$shared} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [master_of [$iterm getInst]]
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^sg13g2_(buf_|inv_|dlygate|antennanp)} $master] &&
                    !($master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && $pin eq "A_DIN\[$bit\]")} {
                utl::error FLW 1113 "Write data bit $bit at [$net getName] also drives [[$iterm getInst] getName]/$pin."
            }
        }
        lappend taps($bit,$inverted) [plain [$net getName]]
    }
}

# The loads of a tap move to the gate's output net.
proc move_loads {from to} {
    set target [patch_net $to]
    foreach iterm [[find_net $from] getITerms] {
        if {![$iterm isOutputSignal]} {
            reconnect $iterm $target
        }
    }
    lappend ::changed $from
}

# BITS 21 AND 22
# Their inverted data runs east past the count cluster, so a gate there splits that long wire instead of adding
# a detour to the bit's net: data_n = data_n & !(trailer & count). Bit 21 takes the cluster's last and2, bit 22
# a multiplexer and an inverter of the general group just north of the cluster. Each takes its inverted net
# nearest the gate.
set split_gates {21 eco_count_14 22 spare_90_1}
foreach {bit gate} $split_gates {
    if {![llength $taps($bit,1)]} {
        utl::error FLW 1124 "The frame buffers' chains of write data bit $bit share no inverted net."
    }
    set data($bit) [nearest_net $taps($bit,1) $gate]
    move_loads $data($bit) eco_count_data$bit
}
set split_map [list \
    eco_count_16 sg13g2_nand2_1 "bit 21 mask"               [list A eco_count_trailer B $count(5) Y eco_count_mask21] \
    eco_count_14 sg13g2_and2_1  "write data bit 21, inverted" [list A $data(21) B eco_count_mask21 X eco_count_data21] \
    spare_90_4   sg13g2_inv_1   "count bit 6, inverted"     [list A $count(6) Y eco_count_inverse6] \
    spare_90_1   sg13g2_mux2_1  "write data bit 22, inverted" [list A0 $data(22) A1 eco_count_inverse6 S eco_count_trailer X eco_count_data22] \
]
wire_map $split_map

# BITS 16 TO 20
# An and-or gate goes on a net that carries the bit in its own polarity: A1 the trailer selection, A2 the
# count's bit and B1 the bit.
set gate_bits {16 17 18 19 20}
foreach bit $gate_bits {
    if {![llength $taps($bit,0)]} {
        utl::error FLW 1114 "The frame buffers' chains of write data bit $bit share no net in the bit's polarity."
    }
}

set and_or_gates {eco_count_35 eco_count_36 eco_count_37 eco_count_38 eco_count_39 eco_count_40 eco_count_41 eco_count_42}
set data_buffers {eco_count_45 eco_count_46 eco_count_47}

# TIMING OF THE CHOICES
# The nets of a bit differ in the detour that their drivers and the and-or gate take. A frame buffer's pin
# allows a slew of 0.595 ns, which the and-or gate of size 1 may not give across the cluster's distance, so the
# gate may drive such a net through one of the cluster's three _2 buffers. Each choice is timed at the slow
# corner on placement estimates and taken back. Routed, these pins read up to a fifth over the estimates, and
# sign-off's extraction up to a seventh over the router's, so a choice must keep them at 0.43 ns. The
# estimates also read the write-data paths 0.1 to 0.6 ns above sign-off's setup slack, most where the bit's own
# long nets of stepping C dominate, so a choice must keep 0.5 ns of slack on them.
set slew_limit 0.43
set setup_margin 0.5
foreach library $::env(ECO_LIBERTY) {
    read_liberty $library
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)

proc bit_timing {bit} {
    set slack ""
    set slew 0.0
    foreach sram {u_frb_sram0.u_macro u_frb_sram1.u_macro} {
        set pin [get_pins "$sram/A_DIN\[$bit\]"]
        set path [find_timing_paths -to $pin -path_delay max]
        if {![llength $path]} {
            utl::error FLW 1115 "No timed path reaches $sram/A_DIN\[$bit\]."
        }
        set path_slack [get_property $path slack]
        set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $slack $slew]
}

proc drives_sram {net_name} {
    foreach iterm [[find_net $net_name] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

proc try_choice {bit tap gate buffer} {
    set undo {}
    set data [odb::dbNet_create $::block eco_count_trial_data]
    set nets [list $data]
    foreach iterm [[find_net $tap] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend undo $iterm [$iterm getNet]
            reconnect $iterm $data
        }
    }
    set pins [list A1 eco_count_trailer A2 $::count([expr {$bit - 16}]) B1 $tap]
    if {$buffer eq ""} {
        lappend pins X eco_count_trial_data
    } else {
        lappend nets [odb::dbNet_create $::block eco_count_trial_gate]
        lappend pins X eco_count_trial_gate
        foreach {pin net} {A eco_count_trial_gate X eco_count_trial_data} {
            set iterm [[find_inst $buffer] findITerm $pin]
            lappend undo $iterm [$iterm getNet]
            reconnect $iterm [find_net $net]
        }
    }
    foreach {pin net} $pins {
        set iterm [[find_inst $gate] findITerm $pin]
        lappend undo $iterm [$iterm getNet]
        reconnect $iterm [find_net $net]
    }
    estimate_parasitics -placement
    set timing [bit_timing $bit]
    foreach {net iterm} [lreverse $undo] {
        reconnect $iterm $net
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    return $timing
}

# Each bit keeps its best choice that meets setup and the slew, as {slack net}, of three kinds: a gate that
# drives repeaters alone (gate), a gate that drives a frame buffer's pin (pin), and a gate behind a buffer
# (buffer).
set kinds {gate pin buffer}
foreach bit $gate_bits {
    foreach buffered {0 1} {
        foreach tap $taps($bit,0) {
            set gate [nearest $tap $and_or_gates]
            set buffer [expr {$buffered ? [nearest $tap $data_buffers] : ""}]
            lassign [try_choice $bit $tap $gate $buffer] slack slew
            set kind [expr {$buffered ? "buffer" : ([drives_sram $tap] ? "pin" : "gate")}]
            utl::report [format "ECO choice: bit %d on %-14s %-6s slack %6.3f ns, slew %5.3f ns" $bit $tap $kind \
                $slack $slew]
            if {$slack >= $setup_margin && $slew <= $slew_limit &&
                    (![info exists best($bit,$kind)] || $slack > [lindex $best($bit,$kind) 0])} {
                set best($bit,$kind) [list $slack $tap]
            }
        }
    }
}

# The buffers go first where a gate would drive a frame buffer's pin, then to the largest least slack over all
# bits, then to the largest sum.
proc rank {choice} {
    set least ""
    set total 0.0
    set buffers 0
    set pins 0
    foreach bit $::gate_bits kind $choice {
        if {![info exists ::best($bit,$kind)]} {
            return ""
        }
        set slack [lindex $::best($bit,$kind) 0]
        set least [expr {$least eq "" ? $slack : min($least, $slack)}]
        set total [expr {$total + $slack}]
        incr buffers [expr {$kind eq "buffer"}]
        incr pins [expr {$kind eq "pin"}]
    }
    if {$buffers > [llength $::data_buffers]} {
        return ""
    }
    return [list [expr {-$pins}] $least $total]
}

proc better {rank than} {
    foreach value $rank other $than {
        if {$value > $other} { return 1 }
        if {$value < $other} { return 0 }
    }
    return 0
}

set chosen ""
set choices {{}}
foreach bit $gate_bits {
    set choices [concat {*}[lmap choice $choices { lmap kind $kinds { concat $choice $kind } }]]
}
foreach choice $choices {
    set rank [rank $choice]
    if {$rank ne "" && ($chosen eq "" || [better $rank [lindex $chosen 0]])} {
        set chosen [list $rank $choice]
    }
}
if {$chosen eq ""} {
    utl::error FLW 1116 "No choice for bits 16 to 20 keeps $setup_margin ns of slack with the frame buffers' pins under $slew_limit ns."
}
set buffered_bits {}
foreach bit $gate_bits kind [lindex $chosen 1] {
    set with_buffer($bit) [expr {$kind eq "buffer"}]
    set data($bit) [lindex $best($bit,$kind) 1]
    if {$with_buffer($bit)} {
        lappend buffered_bits $bit
    }
}

# Gates and buffers go to the bits nearest them, the nearest pairs first.
proc pair_nearest {bits inst_names} {
    set pairs {}
    while {[llength $bits]} {
        set best ""
        foreach bit $bits {
            foreach name $inst_names {
                set distance [detour $::data($bit) $name]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $bit $name]
                }
            }
        }
        lassign $best distance bit name
        lappend pairs $bit $name
        set bits [lsearch -all -inline -not -exact $bits $bit]
        set inst_names [lsearch -all -inline -not -exact $inst_names $name]
    }
    return $pairs
}

array set and_or [pair_nearest $gate_bits $and_or_gates]
array set driver [pair_nearest $buffered_bits $data_buffers]

set data_map {}
foreach bit $gate_bits {
    move_loads $data($bit) eco_count_data$bit
    set count_bit $count([expr {$bit - 16}])
    if {$with_buffer($bit)} {
        lappend data_map \
            $and_or($bit) sg13g2_a21o_1 "write data bit $bit" [list A1 eco_count_trailer A2 $count_bit B1 $data($bit) X eco_count_gate$bit] \
            $driver($bit) sg13g2_buf_2 "bit $bit driver" [list A eco_count_gate$bit X eco_count_data$bit]
    } else {
        lappend data_map \
            $and_or($bit) sg13g2_a21o_1 "write data bit $bit" [list A1 eco_count_trailer A2 $count_bit B1 $data($bit) X eco_count_data$bit]
    }
}
wire_map $data_map

# CHECKS
# Every used spare cell must have left its ties, and every net of the change must have one driver, a load and
# no more loads than the fanout limit.
foreach {inst cell function pins} [concat $limit_map $count_map $log_map $split_map $data_map] {
    foreach iterm [[find_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_tie [$net getName]]} {
            utl::error FLW 1117 "$inst/[[$iterm getMTerm] getName] is still tied to [$net getName]."
        }
    }
}
foreach name [lsort -unique $changed] {
    set net [find_net $name]
    if {[is_tie $name]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || !$loads || [load_count $net] > $max_fanout} {
        utl::error FLW 1118 "Net $name has $drivers drivers and [load_count $net] loads."
    }
}

# The estimates of the whole change must keep the margin at the frame buffers, with the slew, and meet setup
# into the count's flops.
estimate_parasitics -placement
foreach bit $data_bits {
    lassign [bit_timing $bit] slack slew
    utl::report [format "ECO timing: write data bit %d slack %6.3f ns, slew %5.3f ns" $bit $slack $slew]
    if {$slack < $setup_margin || $slew > $slew_limit} {
        utl::error FLW 1119 "Write data bit $bit misses: slack $slack ns, slew $slew ns."
    }
}
for {set bit 0} {$bit < $count_bits} {incr bit} {
    set path [find_timing_paths -to [get_pins eco_count_flop[expr {$bit + 1}]/D] -path_delay max]
    if {![llength $path]} {
        utl::error FLW 1120 "No timed path reaches count bit $bit."
    }
    set slack [get_property $path slack]
    utl::report [format "ECO timing: count bit %d slack %6.3f ns" $bit $slack]
    if {$slack < 0.0} {
        utl::error FLW 1121 "Count bit $bit misses setup: slack $slack ns."
    }
}
set path [find_timing_paths -through [get_nets eco_log_write] -path_delay max]
if {![llength $path]} {
    utl::error FLW 1128 "No timed path passes the log write's gate."
}
set slack [get_property $path slack]
utl::report [format "ECO timing: log write slack %6.3f ns" $slack]
if {$slack < 0.0} {
    utl::error FLW 1129 "The log write misses setup: slack $slack ns."
}

# WIRES
# A tie net whose loads all moved keeps its tie cell as its driver, so that the netlist keeps every cell.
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
