set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set def $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# Sign-off's corners scale the capacitance of the nominal rules, and leave the resistance as it is.
set rc_scale {slow 1.12 fast 0.88}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# LAYOUT
if {[catch {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_def $def
} message]} {
    fail "cannot read $def: $message"
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    fail "$def has no routed nets"
}
file mkdir $out_dir

# NETLISTS
# Fill cells hold no device, so neither netlist lists them. The antenna diodes stay, for the chip's LVS.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $out_dir/tsr_top.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out_dir/tsr_top_pg.v

# PARASITICS
# One extraction with the kit's nominal rules, written once for each corner with its capacitance scale.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
file mkdir $out_dir/logs
write_spef $out_dir/logs/tsr_top_nominal.spef
# adjust_rc scales the extracted values each time, not the values of an earlier call.
dict for {corner scale} $rc_scale {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $out_dir/tsr_top_$corner.spef
    puts [format "SPEF %-5s capacitance x %.2f, %d routed nets" $corner $scale $routed]
}
