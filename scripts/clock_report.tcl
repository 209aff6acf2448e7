if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    puts "FAIL no database with a clock tree to check"
    exit 1
}
source flow/load.tcl
source flow/back_end.tcl
add_scenes
time_with_tree

# Port registers and SRAM clock pins must stay within 30 ps of the mean arrival. Clock-pin slew is
# held to the 60 ps that sign-off allows at typical, but here at SS, where slews are larger.
set window 30.0
set slew_limit 60.0
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    close [file tempfile spef .spef]
    extract_routed $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# midway between the early and the late arrival of the rising clock edge
proc arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# registers at ports: captured from an input by a clock check, or launching into an output
set port_registers {}
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} continue
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}

set means {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set srams {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_full_name $cell] in $macros} {
            lappend srams $pin
        } elseif {![drives_clock $cell]} {
            lappend flops $pin
        }
    }
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin [concat $flops $srams] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    puts [format "%s: %d register clock pins, %d SRAM clock pins, %d port registers" $name [llength $flops] \
        [llength $srams] [llength [lmap pin $flops { if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue; set pin }]]]
    if {$worst_slew > $slew_limit} {
        fail [format "%s: clock-pin slew %.1f ps over %.0f ps at %s" $name $worst_slew $slew_limit $worst_slew_pin]
    } else {
        puts [format "%s: clock-pin slew at most %.1f ps (%s)" $name $worst_slew $worst_slew_pin]
    }

    foreach scene {ss ff} {
        set times {}
        foreach pin $flops {
            set time [arrival $pin $scene $clock]
            if {$time ne ""} { dict set times [get_full_name $pin] $time }
        }
        if {![dict size $times]} {
            fail "$name $scene: no register has a propagated clock arrival"
            continue
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $scene $name $mean
        puts [format "%s %s: insertion delay %.1f to %.1f ps, mean %.1f ps" $name $scene \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

        set worst 0.0
        set worst_pin ""
        set over 0
        set counted 0
        dict for {pin time} $times {
            if {![dict exists $port_registers [regsub {/[^/]+$} $pin ""]]} continue
            incr counted
            set off [expr {abs($time - $mean)}]
            if {$off > $window} { incr over }
            if {$off >= $worst} {
                set worst $off
                set worst_pin $pin
            }
        }
        if {$over} {
            fail [format "%s %s: %d of %d port registers more than %.0f ps from the mean, worst %s by %.1f ps" \
                $name $scene $over $counted $window $worst_pin $worst]
        } elseif {$counted} {
            puts [format "%s %s: port registers within %.1f ps of the mean (%s)" $name $scene $worst $worst_pin]
        }

        foreach pin $srams {
            set time [arrival $pin $scene $clock]
            if {$time eq ""} {
                fail "$name $scene: [get_full_name $pin] has no propagated clock arrival"
                continue
            }
            set off [expr {$time - $mean}]
            set text [format "%s %s: %s %+.1f ps from the register mean, slew %.1f ps" $name $scene \
                [get_full_name $pin] $off [get_property $pin slew_max]]
            if {abs($off) > $window} { fail $text } else { puts $text }
        }
    }
}

# the two trees meet in shift mode, where both clock ports are driven in phase
foreach scene {ss ff} {
    if {[dict exists $means $scene clk] && [dict exists $means $scene pclk]} {
        puts [format "%s: pclk mean %+.1f ps from the clk mean" $scene \
            [expr {[dict get $means $scene pclk] - [dict get $means $scene clk]}]]
    }
}

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "CHECK PASS"
