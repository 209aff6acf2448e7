source scripts/views/ports.tcl

set top $::env(DESIGN_TOP)
set sdc $::env(VIEW_SDC)
# The flow's figure comes from the ECO session, and a new session on the saved database reads up
# to 2.6 ps off it (closure-2, FF setup: 378.7 against 375.9 ps), with or without this SDC.
set tolerance 5.0
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# the constraints must stand alone: nothing sourced, no file named, no reference pin
set channel [open $sdc r]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    foreach {pattern what} {
        {^\s*source\s} "sources a file"
        {-reference_pin} "counts from a reference pin"
        {\[\s*(open|exec|file|glob)\s} "reads a file"
        {[A-Za-z0-9_.-]*/[A-Za-z0-9_.-]+\.(tcl|sdc|lib|v|spef)\M} "names a file"
    } {
        if {[regexp -- $pattern $line]} { fail "$sdc:$number $what: [string trim $line]" }
    }
}
close $channel
if {$failures} {
    puts "CHECK FAIL: $failures faults, $sdc not timed"
    exit 1
}

foreach path $::env(LIB_FILES) { read_liberty $path }
read_verilog $::env(VIEW_NETLIST)
link_design $top
read_spef $::env(VIEW_SPEF)
read_sdc $sdc

# Every endpoint must be timed. The first stages of the reset synchronisers count as timed
# through their bound from the reset pin, which has no clock.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open [lmap line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set pin
}]
set bounded [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path is_path_delay]} continue
    get_full_name [get_property $path endpoint]
}]
set untimed [lmap pin $open { if {$pin in $bounded} continue; set pin }]
if {[llength $untimed]} {
    fail "[llength $untimed] endpoints not timed, such as [lrange $untimed 0 2]"
} else {
    puts "[llength $open] endpoints without a clocked check, each bounded by a max delay"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%s: setup wns %.1f ps, hold wns %.1f ps" [file tail $sdc] $setup $hold]

# against the flow's own report of the same database, "setup hold" in ps
if {[info exists ::env(FLOW_SLACK)] && [llength $::env(FLOW_SLACK)] != 2} {
    fail "no setup and hold of the flow to compare with: \"$::env(FLOW_SLACK)\""
} elseif {[info exists ::env(FLOW_SLACK)]} {
    lassign $::env(FLOW_SLACK) flow_setup flow_hold
    foreach {check value flow} [list setup $setup $flow_setup hold $hold $flow_hold] {
        set gap [expr {$value - $flow}]
        set text [format "%s: %.1f ps here, %.1f ps in the flow, %+.1f ps" $check $value $flow $gap]
        if {abs($gap) > $tolerance} { fail "$text, over $tolerance ps" } else { puts $text }
    }
}

# worst slack of each port, for the comparison with the timing model
if {[info exists ::env(PORT_SLACK)]} {
    set channel [open $::env(PORT_SLACK) w]
    foreach port [data_ports] {
        set figures {}
        foreach delay {max min} {
            set path [worst_path $port $delay]
            if {$path eq ""} {
                lappend figures - -
                continue
            }
            lappend figures [get_property $path slack] [expr {[$path is_path_delay] ? "max_delay" : "clocked"}]
        }
        puts $channel "$port $figures"
    }
    close $channel
}

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "CHECK PASS"
