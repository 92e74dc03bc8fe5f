set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set rules $platform/IHP_rcx_patterns.rules

# DESIGN
define_corners slow fast
foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner.lib
    }
}
read_db $::env(ARRIVAL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
source $platform/setRC.tcl
source $::env(STEPPING_C_SCRIPTS)port_registers.tcl

# ROUTED ARRIVAL
# The arrival check's own figures for this routed layout, against stepping A's, give each clock's error at both
# corners. They come from an extraction scaled to each corner, which this session does not make, so the kinds
# below are judged by how far they move the arrival from this session's own figure for the layout as routed.
proc read_figures {figures path} {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 4 && [string match *.registers [lindex $line 0]]} {
            dict set figures [lindex [split [lindex $line 0] .] 0] [lindex $line 1] [lindex $line 3]
        }
    }
    close $handle
    return $figures
}
set reference [read_figures {} $::env(ARRIVAL_REFERENCE)]
set routed {}
foreach path $::env(ARRIVAL_ROUTED) {
    set routed [read_figures $routed $path]
}
set error [dict create]
foreach clock {clk_core clk_fe} {
    foreach corner {slow fast} {
        if {![dict exists $reference $clock $corner] || ![dict exists $routed $clock $corner]} {
            utl::error FLW 940 "No routed or reference arrival of $clock at the $corner corner."
        }
        dict set error $clock $corner [expr {[dict get $routed $clock $corner] - [dict get $reference $clock $corner]}]
    }
}

proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::env(ARRIVAL_SPEF)
    read_spef -corner slow $::env(ARRIVAL_SPEF)
    read_spef -corner fast $::env(ARRIVAL_SPEF)
}

proc arrivals {clock} {
    extract
    return [list [mean_register_arrival $clock slow] [mean_register_arrival $clock fast]]
}

# THE ROOT'S STAGES
# The last two buffers of the delay chain drive, in turn, the long net to the tree's root, and the root drives
# the tree's first level. Their kinds set how much of each stage's delay is wire delay, which grows less from the
# fast to the slow corner than cell delay, so the three together can move both corners' arrival apart. Without
# a chain, the root and the buffers that it drives take the places.
proc root_places {clock} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set inst [lindex [lmap iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match *_sram_root [[$iterm getInst] getName]]} { $iterm getInst } else continue
    }] 0]
    set chain {}
    while {[string match ${clock}_delay* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
        if {[llength $loads] != 1} {
            utl::error FLW 941 "The delay buffer [$inst getName] drives [llength $loads] cells, not one."
        }
        lappend chain $inst
        set inst [lindex $loads 0]
    }
    if {[llength $chain] >= 2} {
        return [list [list [lindex $chain end-1]] [list [lindex $chain end]] [list $inst]]
    }
    if {[llength $chain] == 1} {
        return [list {} [list [lindex $chain end]] [list $inst]]
    }
    set net [[$inst findITerm X] getNet]
    return [list {} [list $inst] [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]]
}

# Each trial starts from the cells' routed places, since a kind changes a cell's pins and legalizing a wider
# one moves it. The cells' nets are then routed again before the measurement.
proc set_kinds {places kinds origins} {
    set block [ord::get_db_block]
    set moved {}
    foreach insts $places kind $kinds {
        foreach inst $insts {
            lassign [dict get $origins [$inst getName]] x y orient
            $inst setLocation $x $y
            $inst setOrient $orient
            $inst swapMaster [[ord::get_db] findMaster $kind]
            lappend moved $inst
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend ::changed_nets [$net getName]
    }
    global_route -end_incremental
    detailed_route
}

proc kinds_of {places} {
    return [lmap insts $places { expr {[llength $insts] ? [[[lindex $insts 0] getMaster] getName] : ""} }]
}

# The routed layout's own figure in this session is the base, and each trial is judged by how far it moves the
# arrival from there. A clock that already lies 15 ps or less from stepping A's arrival at both corners, which
# leaves 5 ps inside the check's 20 ps, keeps its kinds and its routes.
set trial_kinds {
    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_buf_8 sg13g2_buf_16}
}
set changed_nets {}
foreach clock {clk_core clk_fe} {
    set places [root_places $clock]
    set kept [kinds_of $places]
    set origins [dict create]
    foreach insts $places {
        foreach inst $insts {
            dict set origins [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
        }
    }
    lassign [arrivals $clock] base_slow base_fast
    if {abs([dict get $error $clock slow]) <= 0.015 && abs([dict get $error $clock fast]) <= 0.015} {
        utl::report [format "Arrival: %s keeps %s, %+.1f ps slow and %+.1f ps fast against stepping A" $clock \
            [join $kept " "] [expr {1000.0 * [dict get $error $clock slow]}] [expr {1000.0 * [dict get $error $clock fast]}]]
        continue
    }
    set trials {{}}
    foreach insts $places kinds $trial_kinds kind $kept {
        set options [expr {[llength $insts] ? $kinds : [list $kind]}]
        set trials [concat {*}[lmap trial $trials { lmap option $options { concat $trial [list $option] } }]]
    }
    set best ""
    foreach trial $trials {
        set_kinds $places $trial $origins
        lassign [arrivals $clock] slow fast
        set slow_error [expr {[dict get $error $clock slow] + $slow - $base_slow}]
        set fast_error [expr {[dict get $error $clock fast] + $fast - $base_fast}]
        set worst [expr {max(abs($slow_error), abs($fast_error))}]
        utl::report [format "Arrival: %s with %s: %+.1f ps slow, %+.1f ps fast against stepping A" \
            $clock [join $trial " "] [expr {1000.0 * $slow_error}] [expr {1000.0 * $fast_error}]]
        if {$best eq "" || $worst < [lindex $best 0] - 0.0005} {
            set best [list $worst $trial]
        }
    }
    set chosen [lindex $best 1]
    set_kinds $places $chosen $origins
    lassign [arrivals $clock] slow fast
    utl::report [format "Arrival: %s takes %s (was %s): %+.1f ps slow and %+.1f ps fast against stepping A, from %+.1f and %+.1f ps" \
        $clock [join $chosen " "] [join $kept " "] \
        [expr {1000.0 * ([dict get $error $clock slow] + $slow - $base_slow)}] \
        [expr {1000.0 * ([dict get $error $clock fast] + $fast - $base_fast)}] \
        [expr {1000.0 * [dict get $error $clock slow]}] [expr {1000.0 * [dict get $error $clock fast]}]]
}
utl::report "Arrival: nets routed again: [lsort -unique $changed_nets]"
write_db $::env(ARRIVAL_DB_OUT)
write_def $::env(ARRIVAL_DEF_OUT)
