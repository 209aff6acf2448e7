source flow/settings.tcl
source flow/scan_trace.tcl

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    puts "FAIL no placed database to check"
    exit 1
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# prints the first ten faults of a kind, counts all of them
proc fail {message {kind ""}} {
    global failures shown
    incr failures
    if {$kind eq ""} { set kind $message }
    if {[incr shown($kind)] <= 10} { puts "FAIL $message" }
    if {$shown($kind) == 11} { puts "FAIL and more of the kind: $kind" }
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set west_edge [expr {$core_left + $core_width * $west_band_end}]
set east_edge [expr {$core_left + $core_width * $east_band_start}]

# outline
set aspect [expr {$core_width / $core_height}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $core_width $core_height $aspect]
if {abs($aspect - $core_aspect) > 0.02 * $core_aspect} {
    fail [format "core aspect %.3f, not %.1f with the long edges north and south" $aspect $core_aspect]
}

# utilization of cells, taps and macros over the core
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization: %.1f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
set least [expr {100.0 * $core_utilization}]
if {$utilization < $least || $utilization > $least + 10.0} {
    fail [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $least [expr {$least + 10.0}]]
}

# macros: inside the core, apart, in their bands, turned R0 or MY
set boxes {}
foreach inst $macros {
    dict set boxes [$inst getName] [box_of [$inst getBBox]]
}
set north_row_bottom $core_top
foreach inst $macros {
    set name [$inst getName]
    set box [dict get $boxes $name]
    lassign $box left bottom right top
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
        fail "$name lies outside the core"
    }
    dict for {other other_box} $boxes {
        if {$other ne $name && [overlap $box $other_box]} { fail "$name overlaps $other" }
    }

    set orientation [$inst getOrient]
    if {$orientation ni $macro_orientations} {
        fail "$name is turned $orientation, not one of $macro_orientations"
    }

    # the M4 pins are on the west edge in R0 and on the east edge in MY; the strip in front of them
    # must be core area free of other macros
    set reach [expr {2 * $macro_halo}]
    if {$orientation eq "MY"} {
        set front [list $right $bottom [expr {$right + $reach}] $top]
    } else {
        set front [list [expr {$left - $reach}] $bottom $left $top]
    }
    if {[lindex $front 0] < $core_left || [lindex $front 2] > $core_right} {
        fail "$name faces its pins to the core edge"
    }
    dict for {other other_box} $boxes {
        if {$other ne $name && [overlap $front $other_box]} { fail "$name faces its pins to $other" }
    }

    set placed ""
    foreach {pattern band} $macro_bands {
        if {[string match "$pattern\[./\]*" $name]} { set placed $band }
    }
    if {$placed eq ""} {
        fail "$name belongs to no band"
        continue
    }
    lassign $placed edge side
    set centre [expr {($left + $right) / 2}]
    if {$edge eq "north" && $core_top - $top > 1.0} { fail "$name does not stand on the north edge" }
    if {$edge eq "south" && $bottom - $core_bottom > 1.0} { fail "$name does not stand on the south edge" }
    if {$side eq "west" && $right > $west_edge + 0.5} { fail "$name reaches into the array band" }
    if {$side eq "east" && $left < $east_edge - 0.5} { fail "$name reaches into the array band" }
    if {$edge eq "north" && $bottom < $north_row_bottom} { set north_row_bottom $bottom }
}

# no tall macro on one long edge stands across the strip from another
dict for {name box} $boxes {
    dict for {other other_box} $boxes {
        if {[string compare $name $other] >= 0} continue
        lassign $box left bottom right top
        lassign $other_box other_left other_bottom other_right other_top
        if {$left >= $other_right || $other_left >= $right} continue
        set tall [expr {$top - $bottom > $core_height / 3.0 && $other_top - $other_bottom > $core_height / 3.0}]
        set opposite [expr {abs($top - $core_top) < 1.0 && abs($other_bottom - $core_bottom) < 1.0 ||
                            abs($bottom - $core_bottom) < 1.0 && abs($other_top - $core_top) < 1.0}]
        if {$tall && $opposite} {
            fail "$name and $other face each other across the strip"
        }
    }
}

# keep-outs: no row and no cell within the halo of a macro
set halos {}
dict for {name box} $boxes {
    lassign $box left bottom right top
    lappend halos $name [list [expr {$left - $macro_halo + 0.001}] [expr {$bottom - $macro_halo + 0.001}] \
        [expr {$right + $macro_halo - 0.001}] [expr {$top + $macro_halo - 0.001}]]
}
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    foreach {name halo} $halos {
        if {[overlap $box $halo]} { fail "row [$row getName] enters the keep-out of $name" "rows in keep-outs" }
    }
}
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        fail "[$inst getName] is not placed" "unplaced cells"
        continue
    }
    set box [box_of [$inst getBBox]]
    foreach {name halo} $halos {
        if {[overlap $box $halo]} { fail "[$inst getName] stands in the keep-out of $name" "cells in keep-outs" }
    }
}

# pins on their sides, on their layers
set west_top $north_row_bottom
foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ne $supply_pin_layer} { fail "supply pin $name on $layer, not $supply_pin_layer" }
            }
        }
        continue
    }
    set side ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} {
        fail "port $name has no side"
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        fail "port $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            lassign [box_of $shape] left bottom right top
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $pin_layers} { fail "port $name on $layer, not on $pin_layers" "pin layers" }
            set x [expr {($left + $right) / 2}]
            set y [expr {($bottom + $top) / 2}]
            switch -- $side {
                north { set on_edge [expr {abs($top - $die_top) < 0.01}] }
                south { set on_edge [expr {abs($bottom - $die_bottom) < 0.01}] }
                west { set on_edge [expr {abs($left - $die_left) < 0.01}] }
            }
            if {!$on_edge} { fail [format "port %s at %.2f %.2f is not on the %s edge" $name $x $y $side] "pin sides" }
            if {[string match h_axis_* $name] && $x > $west_edge} { fail "port $name is not above the matrix memories" "pin sides" }
            if {[regexp {^(y|llr)_axis_} $name] && $x < $east_edge} { fail "port $name is not on the vector and LLR side" "pin sides" }
            if {$side eq "west" && $y > $west_top} { fail "port $name is not below the north macro row" "pin sides" }
        }
    }
}

# a net that bears a port's name is that port's own, or the netlist would give the port two drivers
foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net ne "NULL" && $net ne [$term getNet]} { fail "net [$net getName] is not the net of its port" }
}

# routing layers: signals up to the top signal layer, supplies alone above it
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
            fail "net [$net getName] is routed on [$layer getName]" "routing layers"
            break
        }
    }
}
if {[$block getMaxRoutingLayer] > $top_signal} {
    fail "the routing layers reach above [lindex $signal_layers 1]"
}

# scan chains: from each scan_in through SI pins and lockup latches to its scan_out
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst $cells {
    if {![is_scan_flop $inst]} continue
    incr flops
    set chained([$inst getName]) 0
    lassign [source_of [[$inst findITerm SE] getNet]] kind driver
    if {$kind ne "port" || $driver ne "scan_en"} { fail "[$inst getName] has its scan enable off scan_en" "scan enables" }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$term getNet]
    set length 0
    set domain ""
    set last ""
    set after_latch 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain splits or ends after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$load getName]" }
            break
        }
        set inst [$load getInst]
        if {[string match scan_lockup* [$inst getName]]} {
            if {$last ne "" && [first_stage $last]} { fail "the synchroniser stage [$last getName] feeds [$inst getName]" }
            set after_latch 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set name [$inst getName]
        if {[incr chained($name)] > 1} {
            fail "$name is in more than one chain"
            break
        }
        set here [clock_root [$inst findITerm CLK]]
        if {$domain ne "" && $here ne $domain && !$after_latch} {
            fail "chain $chain passes from $domain to $here at $name without a lockup latch"
        }
        set domain $here
        set after_latch 0
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$last ne "" && [first_stage $last]} { fail "chain $chain ends on the synchroniser stage [$last getName]" }
}
set unchained 0
foreach name [array names chained] {
    if {!$chained($name)} { incr unchained }
}
if {[llength $lengths] != $scan_chains} { fail "[llength $lengths] chains, not $scan_chains" }
if {$unchained} { fail "$unchained scan flops in no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one flop"
}
puts "scan: $flops scan flops, chains of [join $lengths {, }]"

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "CHECK PASS"
