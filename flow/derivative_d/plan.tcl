# FLOORPLAN GEOMETRY
# Derivative D's die is 1.25 times as tall as it is wide, too narrow for three columns of SRAMs. The north and
# south bands each hold an ingress pair behind the capture corridor and a timestamp-log pair on the east edge,
# with an open pocket between them. The frame buffers sit in the middle band under the ingress pairs, facing
# each other across the west and centre regions, and the east region runs the middle band's full height from
# the frame buffers to the east edge. All figures are in microns.
source $::env(FLOW_SCRIPTS)plan_base.tcl

# COLUMNS
set corridor_x1 [expr {$core_x0 + $corridor}]
set ing_x0 [site_floor [expr {$corridor_x1 + 2.0 * $halo + $site_width}]]
set ing_x1 [expr {$ing_x0 + $ing_width}]
set tsl_x0 [site_floor [expr {$core_x1 - $tsl_width}]]
set tsl_x1 [expr {$tsl_x0 + $tsl_width}]
set frb_x0 $ing_x0
set frb_x1 [expr {$frb_x0 + $frb_width}]
# The pocket between the ingress and timestamp-log pairs takes both pairs' channel mouths and leads down into
# the east region past the frame buffers' east ends, so it must stay wider than the frame buffers' overhang.
set pocket [expr {$tsl_x0 - $ing_x1}]
if {$tsl_x0 - $frb_x1 < 120.0} {
    utl::error FLW 901 "The core is [format %.1f [expr {$core_x1 - $core_x0}]] um wide, which leaves [format %.1f [expr {$tsl_x0 - $frb_x1}]] um between the frame buffers and the timestamp logs, under 120 um."
}

# BANDS OF SRAMS
# Each pair faces its channel, the upper SRAM upright (pins down) and the lower one mirrored (pins up). The
# north pairs close on the core's top edge and the south pairs on its bottom edge, on whole rows.
set macros {}
foreach {kind x0 height channel} [list ing $ing_x0 $ing_height $ing_channel tsl $tsl_x0 $tsl_height $tsl_channel] {
    set top [row_floor [expr {$core_y1 - $height}]]
    set bottom [row_floor [expr {$top - $channel - $height}]]
    dict set macros u_${kind}_sram0 [list $x0 $top R0]
    dict set macros u_${kind}_sram1 [list $x0 $bottom MX]
    set bottom [row_ceil $core_y0]
    set top [row_ceil [expr {$bottom + $height + $channel}]]
    dict set macros u_${kind}_sram2 [list $x0 $top R0]
    dict set macros u_${kind}_sram3 [list $x0 $bottom MX]
}
set north_band_y0 [lindex [dict get $macros u_ing_sram1] 1]
set south_band_y1 [expr {[lindex [dict get $macros u_ing_sram2] 1] + $ing_height}]

# FRAME BUFFERS
# The north frame buffer stands upright under the north ingress pair with its pins down, and the south one
# mirrored over the south pair with its pins up, so that both face the regions between them.
set frb0_y [row_floor [expr {$north_band_y0 - 2.0 * $halo - $frb_height}]]
set frb1_y [row_ceil [expr {$south_band_y1 + 2.0 * $halo}]]
dict set macros u_frb_sram0 [list $frb_x0 $frb0_y R0]
dict set macros u_frb_sram1 [list $frb_x0 $frb1_y MX]

# Channel centres, where the samples enter from the west.
set ing_north_channel [expr {($north_band_y0 + $ing_height + [lindex [dict get $macros u_ing_sram0] 1]) / 2.0}]
set ing_south_channel [expr {([lindex [dict get $macros u_ing_sram3] 1] + $ing_height + [lindex [dict get $macros u_ing_sram2] 1]) / 2.0}]

# REGIONS
# The west and centre regions share the space between the frame buffers, the west one beside the corridor
# and the centre one next to the east region. The east region runs from the frame buffers' east ends to the
# core's edge, between the two timestamp-log pairs.
set between_y0 [expr {$frb1_y + $frb_height + $halo}]
set between_y1 [expr {$frb0_y - $halo}]
set west_x1 [expr {$ing_x0 + 0.5 * ($frb_x1 - $ing_x0) - $halo}]
set west_region [list $ing_x0 $between_y0 $west_x1 $between_y1]
set centre_region [list [expr {$west_x1 + 2.0 * $halo}] $between_y0 $frb_x1 $between_y1]
set east_region [list [expr {$frb_x1 + 2.0 * $halo}] \
    [expr {[lindex [dict get $macros u_tsl_sram2] 1] + $tsl_height + $halo}] \
    $core_x1 [expr {[lindex [dict get $macros u_tsl_sram1] 1] - $halo}]]

# Units by region, as instance paths. The ingress units count against the west budget but are not fenced, so
# that the writer stays at the channel mouths beside the SRAMs' write ports. The replay sequencer is not
# fenced either: it serves the ingress read ports and the template generator alike.
set region_units {west {u_ing_wr u_ing_cnt u_ing_rd u_boot} centre {u_trk.u_tgen}
    east {u_trk.u_corr u_trk.u_loop u_rec u_cmd}}
set unfenced_units {u_ing_wr u_ing_cnt u_ing_rd}
