# SRAM LEAD
# The SRAM clock pins lead the registers' mean arrival at the slow corner by at least 1.1 ns. Late arrivals
# are compared, and 1.3 ns is asked for, so that routing may take some of it. Where the trees give less,
# buffers ahead of the register tree's root delay every register alike.
proc lead_of_srams {} {
    set registers 0.0
    set count 0
    set latest 0.0
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
            set latest [expr {max($latest, $arrival)}]
        } else {
            set registers [expr {$registers + $arrival}]
            incr count
        }
    }
    return [list [expr {$registers / $count}] $latest]
}

set lead_target 1.3
for {set delays 0} {$delays <= 8} {incr delays} {
    estimate_parasitics -placement
    lassign [lead_of_srams] mean latest
    utl::report [format "SRAM lead: registers %.3f ns, latest SRAM %.3f ns, lead %.3f ns, %d delay buffers" \
        $mean $latest [expr {$mean - $latest}] $delays]
    if {$mean - $latest >= $lead_target} break
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_core_sram_root"} {
            lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $roots -buffer_name clk_core_delay -net_name clk_core_delayed \
        -location [list [expr {[$core xMax] / $microns - 30.0}] [expr {[$pin_box yMin] / $microns}]]
    detailed_placement
}
if {$mean - $latest < $lead_target} {
    utl::error FLW 991 "The SRAM clock pins lead the registers by [format %.3f [expr {$mean - $latest}]] ns, under $lead_target ns."
}
