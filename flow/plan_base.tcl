set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $microns}]
set core_y0 [expr {[$core yMin] / $microns}]
set core_x1 [expr {[$core xMax] / $microns}]
set core_y1 [expr {[$core yMax] / $microns}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $microns}]
set die_y1 [expr {[$die yMax] / $microns}]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / $microns}]
set site_width [expr {[$site getWidth] / $microns}]

set sram_size {}
foreach {kind master} {ing RM_IHPSG13_2P_256x32_c2_bm_bist tsl RM_IHPSG13_1P_256x32_c2_bm_bist
        frb RM_IHPSG13_1P_256x64_c2_bm_bist} {
    set found [$db findMaster $master]
    dict set sram_size $kind [list [expr {[$found getWidth] / $microns}] [expr {[$found getHeight] / $microns}]]
}
lassign [dict get $sram_size ing] ing_width ing_height
lassign [dict get $sram_size tsl] tsl_width tsl_height
lassign [dict get $sram_size frb] frb_width frb_height

# Channels between facing SRAM pairs, the capture corridor, and the keep-out kept around every SRAM.
set ing_channel 70.0
set tsl_channel 60.0
set corridor 110.0
set halo 10.0

# SITES AND ROWS
proc site_floor {x} {
    upvar core_x0 core_x0 site_width site_width
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}
proc row_floor {y} {
    upvar core_y0 core_y0 row_height row_height
    return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}
proc row_ceil {y} {
    upvar core_y0 core_y0 row_height row_height
    return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}
