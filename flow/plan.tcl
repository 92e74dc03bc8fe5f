# FLOORPLAN GEOMETRY
# Every layout script takes its places from here, so that macros, pins, fences and the capture flops keep to
# one plan. All figures are in microns. Columns from west to east: the capture corridor, the ingress SRAMs,
# the timestamp logs and the east region with the frame buffers at its corners.
source $::env(FLOW_SCRIPTS)plan_base.tcl

# COLUMNS
# The ingress SRAMs stand one halo and a little east of the corridor. What width is left is split evenly
# between the two gaps on either side of the timestamp logs, and the frame buffers close on the east edge.

set corridor_x1 [expr {$core_x0 + $corridor}]
set ing_x0 [site_floor [expr {$corridor_x1 + 2.0 * $halo + $site_width}]]
set ing_x1 [expr {$ing_x0 + $ing_width}]
set frb_x0 [site_floor [expr {$core_x1 - $frb_width}]]
# Each gap beside the timestamp logs carries the centre's wiring and part of its cells, and needs at least
# 60 um. A core too narrow for that at the planned utilization stops the flow.
set spare_width [expr {$frb_x0 - $ing_x1 - $tsl_width}]
if {$spare_width < 120.0} {
    utl::error FLW 901 "The core is [format %.1f [expr {$core_x1 - $core_x0}]] um wide, which leaves [format %.1f $spare_width] um beside the SRAM columns, under 120 um."
}
set tsl_x0 [site_floor [expr {$ing_x1 + $spare_width / 2.0}]]
set tsl_x1 [expr {$tsl_x0 + $tsl_width}]

# ROWS OF SRAMS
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
dict set macros u_frb_sram0 [list $frb_x0 [row_floor [expr {$core_y1 - $frb_height}]] R0]
dict set macros u_frb_sram1 [list $frb_x0 [row_ceil $core_y0] MX]

# Channel centres, where the samples enter from the west and the read data leaves to the east.
set ing_north_channel [expr {([lindex [dict get $macros u_ing_sram1] 1] + $ing_height + [lindex [dict get $macros u_ing_sram0] 1]) / 2.0}]
set ing_south_channel [expr {([lindex [dict get $macros u_ing_sram3] 1] + $ing_height + [lindex [dict get $macros u_ing_sram2] 1]) / 2.0}]

# REGIONS
# Open space between the SRAM pairs of each column, inside the halos. The centre region reaches halfway into
# the gaps on either side of the timestamp logs, and the east region runs from there to the core's edge.
set west_region [list $ing_x0 [expr {[lindex [dict get $macros u_ing_sram2] 1] + $ing_height + $halo}] \
    [expr {($ing_x1 + $tsl_x0) / 2.0 - $halo}] [expr {[lindex [dict get $macros u_ing_sram1] 1] - $halo}]]
set centre_region [list [expr {($ing_x1 + $tsl_x0) / 2.0 + $halo}] \
    [expr {[lindex [dict get $macros u_tsl_sram2] 1] + $tsl_height + $halo}] \
    [expr {($tsl_x1 + $frb_x0) / 2.0 - $halo}] [expr {[lindex [dict get $macros u_tsl_sram1] 1] - $halo}]]
set east_region [list [expr {($tsl_x1 + $frb_x0) / 2.0 + $halo}] \
    [expr {[lindex [dict get $macros u_frb_sram1] 1] + $frb_height + $halo}] \
    $core_x1 [expr {[lindex [dict get $macros u_frb_sram0] 1] - $halo}]]

# Units by region, as instance paths. The ingress units count against the west budget but are not fenced, so
# that the writer stays at the channel mouths beside the SRAMs' write ports. The replay sequencer is not
# fenced either: it serves the ingress read ports and the template generator alike.
set region_units {west {u_ing_wr u_ing_cnt u_ing_rd u_boot} centre {u_trk.u_tgen}
    east {u_trk.u_corr u_trk.u_loop u_rec u_cmd}}
set unfenced_units {u_ing_wr u_ing_cnt u_ing_rd}
