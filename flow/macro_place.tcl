source flow/load.tcl

source flow/bands.tcl

# the macro inside each SRAM wrapper instance, whichever separator synthesis used
proc find_macro {wrapper} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} { return $inst }
    }
    error "no macro found inside $wrapper"
}

# Places a row of macros along the north or south core edge between two x positions. Macros follow
# each other without a gap, and the space that is left is shared equally by the channel entries.
# R0 has the M4 pins on the west side, MY on the east side.
proc place_row {edge x_start x_end entries} {
    global block dbu core_bottom core_top
    set used 0.0
    set channels 0
    foreach entry $entries {
        if {$entry eq "channel"} {
            incr channels
            continue
        }
        set inst [find_macro [lindex $entry 0]]
        set used [expr {$used + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set spare [expr {$x_end - $x_start - $used}]
    if {$spare < 0} { error "macros [join $entries] need [format %.2f $used] um, the row has [format %.2f [expr {$x_end - $x_start}]]" }
    set channel [expr {$channels ? $spare / $channels : 0.0}]

    set x $x_start
    foreach entry $entries {
        if {$entry eq "channel"} {
            set x [expr {$x + $channel}]
            continue
        }
        lassign $entry wrapper orientation
        set inst [find_macro $wrapper]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        # bottom edges on a row boundary, so the rows beside the macro are cut cleanly
        if {$edge eq "north"} {
            set y [expr {$core_top - ceil($height / $::row_height) * $::row_height}]
        } else {
            set y $core_bottom
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        puts [format "macro %-8s %-3s at %8.3f %7.3f, pins on the %s side" $wrapper $orientation $x $y \
            [expr {$orientation eq "MY" ? "east" : "west"}]]
        set x [expr {$x + $width}]
    }
}

# Channel matrices from the west edge to the array: two pairs facing shared pin channels, then two
# facing east. The last faces a channel at the array's edge, so that its words reach the array without
# passing under the row, where the macros leave the array's west edge only M6 for horizontal wires
# over 42 of its 99 um (run lead-route-4 overflowed there at global route).
place_row north $core_left $west_edge {
    {u_hmem0 MY} channel {u_hmem1 R0}
    {u_hmem2 MY} channel {u_hmem3 R0}
    {u_hmem4 MY} channel {u_hmem5 MY} channel
}

# configuration words under them, pins towards the APB bridge and sequencer
place_row south [expr {$core_left + ($west_edge - $core_left) / 3.0}] $west_edge {
    {u_cmem R0}
}

# received vectors at the east end of the north edge, facing one channel
place_row north [expr {$core_right - 50.0}] $core_right {
    {u_ymem0 MY} channel {u_ymem1 R0}
}

# gains next to the array, then the LLR buffers; no 42 um macro stands under the vector memories
place_row south $east_edge $core_right {
    {u_gmem R0} {u_lmem0 MY} channel {u_lmem1 R0} {u_lmem2 MY} channel
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

source flow/gates.tcl
check_macros

save_stage
