# the fast corner beside the slow one, each library set in a scene of its own
proc add_fast_scene {} {
    set slow_libraries [lmap library [get_libs *] { get_name $library }]
    foreach path $::env(FAST_CELL_LIBS) { read_liberty $path }

    # the SRAM views are typical only, so both scenes share them
    set fast_libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name ni $slow_libraries || [get_property $library filename] in $::env(MACRO_LIBS)} {
            lappend fast_libraries $name
        }
    }
    define_scene ss -liberty $slow_libraries
    define_scene ff -liberty $fast_libraries
}

# port budgets follow the tree from here on, through the mean clock arrival
proc time_with_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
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
