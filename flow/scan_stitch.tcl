source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

source flow/scan_trace.tcl

# scan flops with their clock and place
set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y $domain]
    switch -- $domain {
        pclk { lappend apb_flops $entry }
        clk { lappend core_flops $entry }
        default { error "[$inst getName]: clock pin not traced to clk or pclk" }
    }
}
set total [expr {[llength $apb_flops] + [llength $core_flops]}]
puts "scan stitch: [llength $core_flops] clk flops, [llength $apb_flops] pclk flops"

# A synchroniser's first stage may feed only its second stage, so it ends neither a chain nor the pclk
# part before the lockup latch: the last flop that is no first stage is moved to the end.
proc end_on_plain_flop {order} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $order $i 0]]} {
            return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        }
    }
    error "only synchroniser first stages in [llength $order] flops"
}

# eight chains of equal length, within one flop
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
if {[llength $apb_flops] >= [lindex $lengths 0]} { error "the pclk flops fill more than one chain" }

# The pclk flops open chain 0. The clk flops are cut into eight bands from south to north, and each
# chain runs east along the upper half of its band and back west along the lower half, so both of its
# ends lie near the scan ports on the west edge.
set chains {}
set apb_order [end_on_plain_flop [lsort -real -index 2 [lsort -real -index 1 $apb_flops]]]
set core_by_y [lsort -real -index 2 $core_flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == 0} { set count [expr {$count - [llength $apb_flops]}] }
    set band [lrange $core_by_y $start [expr {$start + $count - 1}]]
    incr start $count
    set half [expr {[llength $band] / 2}]
    set lower [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -real -index 1 [lrange $band $half end]]
    set order [concat $upper $lower]
    if {$chain == 0} { set order [concat $apb_order $order] }

    set order [end_on_plain_flop $order]
    lappend chains $order
}

# removes the cells that drove a net nobody reads any more, back to the first one with other loads
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A chain that passes from pclk to clk flops goes through a latch that is open while pclk is low,
# so the shifted bit is held for half a cycle against the skew between the two trees.
set lockup_master [$db findMaster $lockup_cell]
set scan_out_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set latches 0
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} { error "scan_in\[$chain\] drives no net" }
    set previous_domain ""
    set previous_inst ""
    foreach entry $order {
        lassign $entry inst x y domain
        if {$previous_domain ne "" && $previous_domain ne $domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$latches"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${latches}_q"]
            [$latch findITerm Q] connect $previous
            lassign [$previous_inst getLocation] last_x last_y
            $latch setLocation [expr {($x + $last_x) / 2}] [expr {($y + $last_y) / 2}]
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_${chain}_[$inst getName]_qn"]
        set previous_domain $domain
        set previous_inst $inst
    }

    # The scan output leaves its constant for the last flop of the chain, through an AND with scan_en:
    # that flop has no reset, so the port would be unknown in mission mode until the flop is written.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED

    # the port gets its own buffer like every other output, which the port buffering that follows
    # leaves out because the gate's output is constant in mission mode
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    $port disconnect
    $port connect $buffered
    remove_dead_drivers $tied
    puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
    incr chain
}
puts "scan stitch: $scan_chains chains, $latches lockup latches"

global_connect
save_stage
