source scripts/views/ports.tcl

set top $::env(DESIGN_TOP)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# A parent with nothing but the tile, its ports wired straight to the parent's. The
# wrapper is written from the interface document, as an integrator would.
set ports [interface_ports $::env(INTERFACE_DOC)]
set groups {}
dict for {bit entry} $ports {
    lassign $entry direction group
    set width [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 1] + 1 : 1}]
    dict set groups $group [list $direction $width]
}
set wrapper $::env(PARENT_NETLIST)
set channel [open $wrapper w]
puts $channel "module ${top}_parent ([join [dict keys $groups] {, }]);"
dict for {group entry} $groups {
    lassign $entry direction width
    set range [expr {[dict exists $ports $group] ? "" : "\[[expr {$width - 1}]:0\] "}]
    puts $channel "  $direction $range$group;"
}
puts $channel "  $top u_tile ([join [lmap group [dict keys $groups] { string cat . $group ( $group ) }] {, }]);"
puts $channel "endmodule"
close $channel

foreach path $::env(LIB_FILES) { read_liberty $path }
read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design ${top}_parent

# pin names and directions of the model against the interface document
set found {}
foreach pin [get_pins u_tile/*] {
    set name [get_property $pin lib_pin_name]
    dict set found $name [get_property $pin direction]
}
dict for {bit entry} $ports {
    if {![dict exists $found $bit]} {
        fail "$bit: port of the interface document without a pin in the model"
    } elseif {[dict get $found $bit] ne [lindex $entry 0]} {
        fail "$bit: [dict get $found $bit] in the model, [lindex $entry 0] in the interface document"
    }
}
foreach bit [dict keys $found] {
    if {![dict exists $ports $bit]} { fail "$bit: pin of the model that the interface document does not list" }
}
puts "model [file tail $::env(VIEW_LIB)]: [dict size $found] pins, [dict size $ports] ports in the interface document"

read_sdc $::env(VIEW_SDC)

# insertion delay inside the tile, as the parent's clock tree sees it
report_clock_latency -include_internal_latency -digits 1

# worst setup and hold slack at each port under the constraints
set data_ports [data_ports]
set slacks {}
foreach port $data_ports {
    foreach delay {max min} {
        set path [worst_path $port $delay]
        dict set slacks $port $delay [expr {$path eq "" ? "-" : [get_property $path slack]}]
    }
}

# The model's own figures at each port, from the edge at the tile's clock pin: setup and hold
# of an input, clock-to-output of an output into the load of the constraints. Uncertainty
# and derates are taken off first, so the figures are the Liberty's alone.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set channel [open $::env(PORT_SLACK) w]
foreach port $data_ports {
    set figures {}
    foreach delay {max min} {
        set path [worst_path $port $delay]
        if {$path eq ""} {
            lappend figures [dict get $slacks $port $delay] -
            continue
        }
        set last [lindex [get_property $path points] end]
        if {[get_property [get_ports $port] direction] eq "input"} {
            set arrival [get_property $last arrival]
            set slack [get_property $path slack]
            if {$delay eq "max"} {
                set figure [expr {[get_property [get_property $path endpoint_clock] period] - ($arrival + $slack)}]
            } else {
                set figure [expr {$arrival - $slack}]
            }
        } else {
            set figure [get_property $last arrival]
        }
        lappend figures [dict get $slacks $port $delay] $figure
    }
    puts $channel "$port $figures"
}
close $channel

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "CHECK PASS"
