source [file join [file dirname [info script]] timing_common.tcl]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(ARRIVAL_CORNER)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# The chip's clock tree is balanced to stepping A, so a later stepping's port registers must see each clock
# within this much of stepping A's arrival.
set limit 0.020

# DESIGN
read_layout $platform $sram_dir $macros $corner $::env(ARRIVAL_DEF) $::env(ARRIVAL_SDC)

# PARASITICS
# One extraction with the kit's nominal rules, its capacitance scaled to the corner as sign-off scales it.
set rc_scale {slow 1.12 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set scale [dict get $rc_scale $corner]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
set spef [file rootname $::env(ARRIVAL_OUT)].spef
write_spef $spef
read_spef $spef

# ARRIVALS
# Each register's arrival is midway between its early and late arrival, as sign-off takes it. The mean over all
# registers of a clock is what the port budgets count from, and the mean over the port registers is what the
# chip's paths meet. Macros and clock gates are no registers here.
source $::env(PORT_REGISTERS_TCL)

proc mean_of {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [midway_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

set out [open $::env(ARRIVAL_OUT) w]
foreach clock {clk_core clk_fe} {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13* $cell] || [string match sg13g2_*lgcp* $cell]} continue
        lappend registers $pin
    }
    set ports [dict values [port_registers $clock]]
    foreach {kind pins} [list registers $registers port_registers $ports] {
        set mean [mean_of $pins]
        puts $out [format "%s.%s %s %d %.4f" $clock $kind $corner [llength $pins] $mean]
        puts [format "ARRIVAL %s %s at the %s corner: %d, mean %.3f ns" $clock [string map {_ " "} $kind] $corner \
            [llength $pins] $mean]
    }
}
close $out

# COMPARISON
# With a reference, each clock's mean must lie within the limit of the reference's figure at this corner.
if {[info exists ::env(ARRIVAL_REFERENCE)]} {
    set offset [expr {[info exists ::env(ARRIVAL_OFFSET)] ? $::env(ARRIVAL_OFFSET) : 0.0}]
    set reference [dict create]
    set handle [open $::env(ARRIVAL_REFERENCE)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 4} {
            dict set reference [lindex $line 0] [lindex $line 1] [expr {[lindex $line 3] + $offset}]
        }
    }
    close $handle
    set failed 0
    set handle [open $::env(ARRIVAL_OUT)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] != 4} continue
        lassign $line clock line_corner count mean
        # The port budgets count from the mean of all registers, which is what the chip's tree meets. The port
        # registers' own mean is reported beside it.
        if {![string match *.registers $clock]} continue
        if {![dict exists $reference $clock $line_corner]} {
            puts "FAIL  $clock at the $line_corner corner has no reference figure"
            set failed 1
            continue
        }
        set wanted [dict get $reference $clock $line_corner]
        set difference [expr {$mean - $wanted}]
        set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { set failed 1 }
        puts [format "%s  %s %.3f ns at the %s corner, reference %.3f ns, %+.1f ps (limit %.0f ps)" \
            $verdict [string map {. " "} $clock] $mean $line_corner $wanted [expr {1000.0 * $difference}] \
            [expr {1000.0 * $limit}]]
    }
    close $handle
    if {$failed} { exit 1 }
}
