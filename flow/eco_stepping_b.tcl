# Stepping B on a copy of stepping A's final database: the correction clamp and the sticky saturation flag
# are wired from the two ECO clusters that stepping A placed. Cells are only reconnected, never added,
# removed, moved or resized. The wires of every net that changes are removed here and routed again later.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set changed {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 970 "Net $name is not in stepping A's database."
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "Instance $name is not in stepping A's database."
    }
    return $inst
}

proc sram_pin_net {sram pin} {
    set net [[[find_inst $sram] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 972 "$sram/$pin is not connected."
    }
    return [$net getName]
}

# A net of the patch: an existing one by name, or a new one
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Connects one pin of a spare cell, after checking that it is a free spare input or output.
proc wire_pin {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 973 "$inst_name has no pin $pin."
    }
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        if {![string match eco_*_low* [$old getName]] && ![string match eco_*_flop_scan [$old getName]]} {
            utl::error FLW 974 "$inst_name/$pin is on [$old getName], not on a spare tie."
        }
        lappend ::changed [$old getName]
        $iterm disconnect
    }
    set net [patch_net $net_name]
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::changed $net_name
}

# Moves a load from one net to another, whatever its dont_touch mark.
proc move_load {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# NETS OF STEPPING A
# The clamp reads the correction register. The flag reads the record builder's decisions, which synthesis
# left on these nets: a closed symbol with at least one entry in its decision cycle, the trailer's first word
# being written, the trailer's first word selected and not selected, and its second word selected. The
# entries' saturation mask is the write data of bits 35 to 32 in the decision cycle, read at the south frame
# buffer's pins and, for bit 35, ahead of its inverting pin driver. Equivalence proves each of them against
# the patched RTL.
for {set bit 0} {$bit < 12} {incr bit} {
    set corr($bit) "u_trk.u_loop.u_update.loop_corr\[$bit\]"
    find_net $corr($bit)
}
set entries_taken _00633_
set trailer_write net21537
set trailer_first _00639_
set not_trailer_first net7307
set trailer_second net7313
foreach name [list $entries_taken $trailer_write $trailer_first $not_trailer_first $trailer_second] {
    find_net $name
}

proc driver_of {net_name} {
    foreach iterm [[find_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 977 "Net $net_name has no driver."
}

foreach bit {32 33 34 35} {
    set mask($bit) [sram_pin_net u_frb_sram1.u_macro "A_DIN\[$bit\]"]
}
set mask_driver [driver_of $mask(35)]
if {![string match sg13g2_inv_* [[$mask_driver getMaster] getName]]} {
    utl::error FLW 978 "Bit 35 of the south write data is driven by [[$mask_driver getMaster] getName], not an inverter."
}
set mask35_inverted [[[$mask_driver findITerm A] getNet] getName]

# Bit 23 of the write data is formed by one and-or gate for both frame buffers: tracked cycles bit 23 while
# the trailer's second word is selected, or the symbol beats' bits. Both inputs of its and-term take one new
# signal, the flag during the trailer's first word and tracked cycles bit 23 during its second, so that the
# gate's and-term alone changes and the beats' path into it stays as it is.
set bit23_buffer [driver_of [sram_pin_net u_frb_sram0.u_macro "A_DIN\[23\]"]]
set bit23_gate [driver_of [[[$bit23_buffer findITerm A] getNet] getName]]
set tracked_bit23 [string map {\\ {}} [[[$bit23_gate findITerm A2] getNet] getName]]
if {![string match sg13g2_a21o_* [[$bit23_gate getMaster] getName]] ||
        $tracked_bit23 ne {u_rec.u_frame.tracked_high_q[7]}} {
    utl::error FLW 976 "Bit 23 of the write data is not formed as in stepping A's database."
}
set flag_q [[[find_inst eco_sticky_flop] findITerm Q] getNet]
set flag_q [$flag_q getName]

# CLAMP
# loop_corr is limited to [-256, 256]. over = (s ? !(b10 & b9 & b8) : (b10 | b9 | b8 & |b[7:0])), and each
# output bit takes the clamp value when over is set: bit 11 stays, bits 10 and 9 take the sign, bit 8 is one
# and bits 7 to 0 are zero. The kit's fanout limit of 8 lets the select driver serve bits 7 to 0, and over
# itself the upper three bits, whose adder inputs come later in the carry chain.
set clamp_map [list \
    eco_clamp_18 "b0 or b1, inverted"            [list A $corr(0) B $corr(1) Y eco_clamp_nor01] \
    eco_clamp_19 "b2 or b3, inverted"            [list A $corr(2) B $corr(3) Y eco_clamp_nor23] \
    eco_clamp_20 "b4 or b5, inverted"            [list A $corr(4) B $corr(5) Y eco_clamp_nor45] \
    eco_clamp_21 "b6 or b7, inverted"            [list A $corr(6) B $corr(7) Y eco_clamp_nor67] \
    eco_clamp_13 "any of b3 to b0"               [list A eco_clamp_nor01 B eco_clamp_nor23 Y eco_clamp_any03] \
    eco_clamp_14 "any of b7 to b4"               [list A eco_clamp_nor45 B eco_clamp_nor67 Y eco_clamp_any47] \
    eco_clamp_23 "not (b8 and any03 or b10)"     [list A1 $corr(8) A2 eco_clamp_any03 B1 $corr(10) Y eco_clamp_low_a] \
    eco_clamp_24 "not (b8 and any47 or b9)"      [list A1 $corr(8) A2 eco_clamp_any47 B1 $corr(9) Y eco_clamp_low_b] \
    eco_clamp_15 "positive value above 256"      [list A eco_clamp_low_a B eco_clamp_low_b Y eco_clamp_above] \
    eco_clamp_16 "b10 and b9, inverted"          [list A $corr(10) B $corr(9) Y eco_clamp_nand109] \
    eco_clamp_26 "b10 and b9"                    [list A eco_clamp_nand109 Y eco_clamp_and109] \
    eco_clamp_17 "negative value below -256"     [list A eco_clamp_and109 B $corr(8) Y eco_clamp_below] \
    eco_clamp_1  "over, by the sign"             [list A0 eco_clamp_above A1 eco_clamp_below S $corr(11) X eco_clamp_over] \
    eco_clamp_30 "select driver"                 [list A eco_clamp_over X eco_clamp_select] \
    eco_clamp_27 "constant one"                  [list Y eco_clamp_one] \
    eco_clamp_2  "output bit 0"                  [list A0 $corr(0) S eco_clamp_select X eco_clamp_out0] \
    eco_clamp_3  "output bit 1"                  [list A0 $corr(1) S eco_clamp_select X eco_clamp_out1] \
    eco_clamp_4  "output bit 2"                  [list A0 $corr(2) S eco_clamp_select X eco_clamp_out2] \
    eco_clamp_5  "output bit 3"                  [list A0 $corr(3) S eco_clamp_select X eco_clamp_out3] \
    eco_clamp_6  "output bit 4"                  [list A0 $corr(4) S eco_clamp_select X eco_clamp_out4] \
    eco_clamp_7  "output bit 5"                  [list A0 $corr(5) S eco_clamp_select X eco_clamp_out5] \
    eco_clamp_8  "output bit 6"                  [list A0 $corr(6) S eco_clamp_select X eco_clamp_out6] \
    eco_clamp_9  "output bit 7"                  [list A0 $corr(7) S eco_clamp_select X eco_clamp_out7] \
    eco_clamp_10 "output bit 8"                  [list A0 $corr(8) A1 eco_clamp_one S eco_clamp_over X eco_clamp_out8] \
    eco_clamp_11 "output bit 9"                  [list A0 $corr(9) A1 $corr(11) S eco_clamp_over X eco_clamp_out9] \
    eco_clamp_12 "output bit 10"                 [list A0 $corr(10) A1 $corr(11) S eco_clamp_over X eco_clamp_out10] \
]

# STICKY FLAG
# The flag is set by a decision with a saturated entry and cleared by the trailer write. Outside the trailer's
# first word the xor2 inverts the nand2, giving tracked cycles bit 23 during the second word and zero
# elsewhere.
set sticky_map [list \
    eco_sticky_8 "mask bit 35"                   [list A $mask35_inverted Y eco_sticky_mask35] \
    eco_sticky_4 "mask bits 32 and 33, inverted" [list A $mask(32) B $mask(33) Y eco_sticky_nor23] \
    eco_sticky_5 "mask bits 34 and 35, inverted" [list A $mask(34) B eco_sticky_mask35 Y eco_sticky_nor45] \
    eco_sticky_2 "any entry saturated"           [list A eco_sticky_nor23 B eco_sticky_nor45 Y eco_sticky_any] \
    eco_sticky_6 "not (set or held)"             [list A1 $entries_taken A2 eco_sticky_any B1 $flag_q Y eco_sticky_keep] \
    eco_sticky_7 "next flag, cleared on write"   [list A1 $trailer_write A2 $trailer_write B1 eco_sticky_keep Y eco_sticky_next] \
    eco_sticky_flop "flag register"              [list D eco_sticky_next] \
    eco_sticky_3 "second word and bit 23, inv."  [list A $trailer_second B $tracked_bit23 Y eco_sticky_tracked_n] \
    eco_sticky_9 "the same, outside first word"  [list A eco_sticky_tracked_n B $not_trailer_first X eco_sticky_tracked] \
    eco_sticky_1 "trailer's and-term of bit 23"  [list A0 eco_sticky_tracked A1 $flag_q S $trailer_first X eco_sticky_bit23] \
]

# REWIRING
foreach {inst function pins} [concat $clamp_map $sticky_map] {
    foreach {pin net} $pins {
        wire_pin $inst $pin $net
    }
    utl::report [format "%-16s %-32s %s" $inst $function $pins]
}

# The adder's inputs move from each correction bit to the clamp's output. The scan path stays on the
# register: where a scan data input hangs behind a repair buffer or inverter pair of the bit, that buffer stays
# and only the adder inputs behind it move, which must then see the bit in its true polarity.
proc feeds_scan {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
                [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [feeds_scan [$out getNet]]} { return 1 }
            }
        }
    }
    return 0
}

proc move_adder_inputs {net target inverted} {
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match eco_clamp_* [$inst getName]] ||
                [[$iterm getMTerm] getName] eq "SCD"} continue
        set master [[$inst getMaster] getName]
        set repeater [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]}]
        if {$repeater} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { set inner [$out getNet] }
            }
            if {[feeds_scan $inner]} {
                set flip [expr {$inverted ^ [string match {sg13g2_inv_*} $master]}]
                incr moved [move_adder_inputs $inner $target $flip]
                lappend ::changed [$inner getName]
                continue
            }
        }
        if {$inverted} {
            utl::error FLW 979 "[$inst getName]/[[$iterm getMTerm] getName] reads [$net getName] inverted behind a scan path."
        }
        move_load $iterm $target
        incr moved
    }
    return $moved
}

for {set bit 0} {$bit < 11} {incr bit} {
    if {![move_adder_inputs [find_net $corr($bit)] [find_net eco_clamp_out$bit] 0]} {
        utl::error FLW 975 "No adder input found on $corr($bit)."
    }
    lappend changed $corr($bit)
}

# The and-or gate of bit 23 takes the new and-term on both its inputs.
foreach pin {A1 A2} {
    set iterm [$bit23_gate findITerm $pin]
    lappend changed [[$iterm getNet] getName] eco_sticky_bit23
    move_load $iterm [find_net eco_sticky_bit23]
}
utl::report [format "%-16s %-32s %s" [$bit23_gate getName] "bit 23 of the write data" \
    [list A1 eco_sticky_bit23 A2 eco_sticky_bit23]]

# WIRES
# A tie net whose loads all moved keeps its tie cell as its driver, so that the netlist keeps every cell.
set changed [lsort -unique [lmap name $changed { string map {\\ {}} $name }]]
set routed {}
foreach name $changed {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed $name
}
utl::report "ECO: [llength $routed] nets to route"

set file [open $::env(ECO_NETS) w]
puts $file [join $routed "\n"]
close $file
write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
