source $::env(TSR_PLAN)

# PIN ROWS
# Pins on the west and east edges sit on Metal3 every second or third track, centred on a given height, so that
# the 67 pins at the north ingress channel fit its mouth. Pins on the north and south edges alternate between
# Metal2 and Metal4, so that the 146 capture bits fit the corridor.
set west_pitch 0.84
set east_pitch 1.26
set vertical_pitch 0.72
set track_x 0.48
set track_y 0.42

proc place_column {ports edge_x centre pitch} {
    upvar track_y track_y
    set y [expr {$centre + ([llength $ports] - 1) * $pitch / 2.0}]
    foreach port $ports {
        set snapped [expr {round($y / $track_y) * $track_y}]
        place_pin -pin_name $port -layer Metal3 -location [list $edge_x $snapped] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

proc place_row {ports edge_y start pitch} {
    upvar track_x track_x
    set x $start
    set index 0
    foreach port $ports {
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        set snapped [expr {round($x / $track_x) * $track_x}]
        place_pin -pin_name $port -layer $layer -location [list $snapped $edge_y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# WEST
# The samples of antennas 0 and 1 enter at the mouth of the north ingress channel, with the front-end clock,
# reset and valid, and those of antennas 2 and 3 at the mouth of the south channel.
place_column [concat [bits fe_data 0 63] fe_valid clk_fe rst_fe_n] 0.0 $ing_north_channel $west_pitch
place_column [bits fe_data 64 127] 0.0 $ing_south_channel $west_pitch

# EAST
# Commands above the core clock and reset, records below them, and the test pins at the bottom of the group,
# all at mid height between the frame buffers.
set east_ports [concat [bits cmd_tdata 0 31] cmd_tvalid cmd_tlast cmd_tready clk_core rst_core_n \
    rec_tready rec_tvalid rec_tlast [bits rec_tdata 0 63] scan_en test_mode [bits scan_in 0 7] [bits scan_out 0 7]]
place_column $east_ports $die_x1 [expr {($core_y0 + $core_y1) / 2.0}] $east_pitch

# NORTH AND SOUTH
# The capture bus enters above the corridor and leaves below it, bit 0 at the west.
set start [expr {$core_x0 + ($corridor - 145 * $vertical_pitch) / 2.0}]
place_row [bits cap_in 0 145] $die_y1 $start $vertical_pitch
place_row [bits cap_out 0 145] 0.0 $start $vertical_pitch
