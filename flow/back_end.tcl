# Both modes at the slow and the fast corner. Hold between clk and pclk is checked only in scan
# shift, where both clock ports are driven in phase, so the repairs need that mode too.
proc add_scenes {} {
    set slow_libraries [lmap library [get_libs *] { get_name $library }]
    foreach path $::env(FAST_CELL_LIBS) { read_liberty $path }

    # the SRAM views are typical only, so both corners share them
    set fast_libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name ni $slow_libraries || [get_property $library filename] in $::env(MACRO_LIBS)} {
            lappend fast_libraries $name
        }
    }

    # the first mode named takes the place of the one that load.tcl read
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene ss -mode func -liberty $slow_libraries
    define_scene ff -mode func -liberty $fast_libraries
    define_scene ss_shift -mode shift -liberty $slow_libraries
    define_scene ff_shift -mode shift -liberty $fast_libraries
}

# port budgets follow the tree from here on, through the mean clock arrival
proc time_with_tree {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC)
    if {"shift" in [lmap mode [get_modes] { get_name $mode }]} { read_sdc -mode shift $::env(SHIFT_SDC) }
}

# buffers and inverters behind the ports under case analysis, and their nets
proc constant_trees {ports} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach port $ports {
        set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
                if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
                lappend cells [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    list $cells $nets
}

# The tree behind scan_en, held constant in both modes, carries no transitions for the timer, which
# then neither sees its slew nor keeps setup repair from shrinking its cells. Sign-off found 28 of
# its pins over the slew limit. So each stage repairs the design once with the case analysis lifted,
# and the tree is then held as it is.
proc repair_design_with_constant_trees {} {
    set ports [lmap port [all_inputs] {
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} continue
        set port
    }]
    if {![llength $ports]} {
        repair_design
        return
    }
    lassign [constant_trees $ports] cells nets
    unset_dont_touch [get_cells $cells]
    unset_dont_touch [get_nets $nets]

    unset_case_analysis $ports
    repair_design
    time_with_tree

    lassign [constant_trees $ports] cells nets
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    puts "constant trees: [llength $cells] cells repaired and held"
}

proc report_slack {step} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $step $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# fillers, decaps and taps, which netlists leave out
proc physical_only_cells {} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend names [$master getName] }
        }
    }
    return $names
}

# Extraction of the routed wires, written to a SPEF and read back. Straight after extraction the timer
# gives other figures than from the written file, which sign-off reads: on the final database of run
# lead-route-4, SS setup +52.8 against +10.6 ps and FF hold -20.6 against +7.1 ps.
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
