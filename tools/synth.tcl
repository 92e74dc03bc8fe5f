# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
# With SYNTH_CLOCK_GATES=1 (stepping C and C1), the registers' existing load enables become clock gates.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $out_dir
set clock_gates [expr {[info exists ::env(SYNTH_CLOCK_GATES)] && $::env(SYNTH_CLOCK_GATES)}]

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The standard cells come first, because the first library sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram_dir/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only. Latches, tri-state
# drivers, delay cells and the clock gates stay out of the logic it builds. The clock gates that the RTL
# instantiates are kept, and with clock gating on, the gate with a test enable is the only one that synthesis
# may add.
set dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1}
if {!$clock_gates} {
    lappend dont_use sg13g2_slgcp_1
}
lappend dont_use sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register keeps its name and polarity, and constant or equal registers stay, so that equivalence and
# sign-off's RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Each register enable that the RTL already has becomes a clock gate with a test enable, whose test pin the
# layout ties to scan_en so that shift clocks every register. gatesyn gates a register only where its clear is
# timed to its clock; the constraints that the make file passes (scripts/synthesis_sdc.py) time the reset ports
# and test_mode, which select the clears behind the reset synchronizers' bypass. Without that, 245 bits were
# gated and the rest kept their multiplexers (SEQ-011).
if {$clock_gates} {
    set_clock_gating -cells sg13g2_slgcp_1
}

# DESIGN
read_slang -top tsr_top {*}$rtl_files
link_design tsr_top
read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/tsr_top.v
if {$clock_gates} {
    write_hints $out_dir/hints
}
write_register_record $out_dir/registers.tsv

# REPORTS
report_results
report_checks -path_count 10 -format end
report_design_area

# Logic cells as sign-off counts them: every cell but buffers, tie cells and macros.
set logic 0
set buffers 0
set ties 0
set macro_count 0
set registers 0
set gates 0
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macro_count
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_tie* $ref]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } else {
        incr logic
        if {[string match sg13g2_df* $ref]} { incr registers }
        if {[string match sg13g2_*lgcp* $ref]} { incr gates }
    }
}
set report [open $out_dir/cells.txt w]
set counts [list logic_cells $logic registers $registers]
if {$clock_gates} {
    lappend counts clock_gates $gates
}
lappend counts buffers $buffers ties $ties macros $macro_count std_cell_area_um2 [format %.1f $area]
foreach {name value} $counts {
    puts $report "$name $value"
    puts "$name $value"
}
close $report
