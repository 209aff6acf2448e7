source flow/load.tcl
source flow/back_end.tcl
add_scenes

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]

# The tree is routed on M4 and above, so its wires are estimated from M5 and not from the
# platform's mean of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# clock cells, LVT from the approved list
set leaf_driver BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc centre_of {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc pin_names {iterms} {
    lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}

proc output_net {name} {
    [[[ord::get_db_block] findInst $name] findITerm Y] getNet
}

set hand_built {}

# SRAM clock pins, each behind a leaf driver of its own just outside the pin edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lassign [centre_of [$pin getBBox]] pin_x pin_y
    set outward [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
    set driver [insert_buffer -buffer_cell $leaf_driver -load_pins [pin_names [list $pin]] \
        -location [list [expr {$pin_x + $outward}] $pin_y] -buffer_name sram_clock -net_name sram_clock]
    lappend hand_built [get_full_name $driver]
}

# stem from the west pin to the centre of the strip, a buffer at least every 80 um
set clock_net [[$block findBTerm clk] getNet]
lassign [centre_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set stem_steps [expr {int(ceil((abs($centre_x - $port_x) + abs($centre_y - $port_y)) / 80.0))}]
for {set step 1} {$step <= $stem_steps} {incr step} {
    set share [expr {double($step) / $stem_steps}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$clock_net getName] \
        -location [list [expr {$port_x + ($centre_x - $port_x) * $share}] [expr {$port_y + ($centre_y - $port_y) * $share}]] \
        -buffer_name clock_stem -net_name clock_stem]
    lappend hand_built [get_full_name $buffer]
    set clock_net [output_net [get_full_name $buffer]]
}

# sinks of a net whose cells stand within a box, moved behind a new buffer
proc split_net {net cell x y name x_low x_high y_low y_high} {
    global dbu
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set sink_x [expr {$sink_x / $dbu}]
        set sink_y [expr {$sink_y / $dbu}]
        if {$sink_x >= $x_low && $sink_x < $x_high && $sink_y >= $y_low && $sink_y < $y_high} { lappend loads $iterm }
    }
    if {![llength $loads]} { return "" }
    get_full_name [insert_buffer -buffer_cell $cell -load_pins [pin_names $loads] -location [list $x $y] \
        -buffer_name $name -net_name $name]
}

# Trunk along the centre line, split into halves and then quarters of the strip. Each quarter's tap
# feeds one branch north and one south, so every branch lies the same wire length from the centre.
set far 1e6
foreach half {0 1} {
    set half_left [expr {$half ? $centre_x : -$far}]
    set half_right [expr {$half ? $far : $centre_x}]
    set half_x [expr {$core_left + $core_width * (1 + 2 * $half) / 4.0}]
    set trunk [split_net $clock_net $trunk_buffer $half_x $centre_y clock_trunk $half_left $half_right -$far $far]
    if {$trunk eq ""} continue
    lappend hand_built $trunk

    foreach quarter {0 1} {
        set quarter_left [expr {$quarter ? $half_x : $half_left}]
        set quarter_right [expr {$quarter ? $half_right : $half_x}]
        set tap_x [expr {$core_left + $core_width * (1 + 4 * $half + 2 * $quarter) / 8.0}]
        set tap [split_net [output_net $trunk] $branch_buffer $tap_x $centre_y clock_tap \
            $quarter_left $quarter_right -$far $far]
        if {$tap eq ""} continue
        lappend hand_built $tap

        set south_y [expr {$core_bottom + $core_height / 4}]
        set north_y [expr {$core_bottom + 3 * $core_height / 4}]
        foreach {y_low y_high branch_y} [list -$far $centre_y $south_y $centre_y $far $north_y] {
            set branch [split_net [output_net $tap] $branch_buffer $tap_x $branch_y clock_branch \
                -$far $far $y_low $y_high]
            if {$branch ne ""} { lappend hand_built $branch }
        }
    }
}
set_dont_touch [get_cells $hand_built]

# Hand-built nets get double width and spacing. The ymem pair faces a channel too narrow for rows,
# so their leaf drivers stand up to 36 um off the pins, and at single width the slew there was 70 ps.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $hand_built {
    assign_ndr -ndr clock_trunk -net [[output_net $name] getName]
}

# The tree builder goes on below the branches, through the clock gates, and balances the gated
# trees against the free ones. With the branch and gated nets listed in -clk_nets it built each as a
# tree of its own, and arrivals then spread over 420 ps. The skew bound keeps the port registers
# inside their 30 ps window about the mean.
clock_tree_synthesis -buf_list $tree_buffers -max_skew 25

# In shift mode both clock ports are driven in phase and the paths between the domains have hold
# checks. The APB tree, about 70 ps deep against the core tree's 420 ps, missed hold into u_cmem by
# 340 ps there, so a chain at its root brings it to the core tree's mean arrival at SS.
set delay_cell BUFx2_ASAP7_75t_L
time_with_tree
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk ss]
set gap [expr {$core_mean - [mean_clock_arrival pclk ss]}]
puts [format "clock means: pclk %.1f ps before clk" $gap]
set apb_delays {}
while {[llength $apb_delays] < 40} {
    set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell -net [[[$block findBTerm pclk] getNet] getName] \
        -buffer_name apb_clock_delay -net_name apb_clock_delay]]
    estimate_parasitics -placement
    set closer [expr {$core_mean - [mean_clock_arrival pclk ss]}]
    if {abs($closer) >= abs($gap)} {
        remove_buffers [list $buffer]
        break
    }
    lappend apb_delays $buffer
    set gap $closer
}
set_dont_touch [get_cells $apb_delays]
puts [format "clock means: %d buffers ahead of the APB tree, pclk %.1f ps before clk" [llength $apb_delays] $gap]

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_cts

save_stage
write_def $::env(OUTPUT_DEF)
