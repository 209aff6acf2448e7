#!/usr/bin/env tclsh
package require json

proc usage {} {
    puts stderr "usage: compare_ports.tcl -netlist FILE -model FILE \[-tolerance PS\] \[-report REPORT.json -mode MODE -corner CORNER\]"
    exit 2
}

# The model keeps one table per arc for all the paths at a pin, so a pin's hold can come out
# up to about 20 ps apart from the netlist's.
set tolerance 25.0
set report ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -netlist { set netlist_file [lindex $argv [incr i]] }
        -model { set model_file [lindex $argv [incr i]] }
        -tolerance { set tolerance [lindex $argv [incr i]] }
        -report { set report [lindex $argv [incr i]] }
        -mode { set mode [lindex $argv [incr i]] }
        -corner { set corner [lindex $argv [incr i]] }
        default usage
    }
}
if {![info exists netlist_file] || ![info exists model_file]} usage

proc read_rows {path} {
    set channel [open $path r]
    set rows {}
    foreach line [split [read $channel] "\n"] {
        if {[llength $line]} { dict set rows [lindex $line 0] [lrange $line 1 end] }
    }
    close $channel
    return $rows
}

proc picoseconds {value} {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
}

# netlist: setup slack and kind, hold slack and kind; model: setup slack and figure, hold slack and figure
set netlist [read_rows $netlist_file]
set model [read_rows $model_file]
set failures 0
set bounded {}
set groups {}
dict for {port row} $netlist {
    if {![dict exists $model $port]} {
        puts "FAIL $port: in the netlist's timing, not in the model's"
        incr failures
        continue
    }
    lassign $row netlist_setup setup_kind netlist_hold hold_kind
    lassign [dict get $model $port] model_setup setup_figure model_hold hold_figure
    set group [regsub {\[[0-9]+\]$} $port ""]
    foreach {check netlist_slack model_slack kind figure} [list setup $netlist_setup $model_setup $setup_kind $setup_figure \
                                                            hold $netlist_hold $model_hold $hold_kind $hold_figure] {
        if {$netlist_slack eq "-" && $model_slack eq "-"} continue
        if {$netlist_slack eq "-" || $model_slack eq "-"} {
            puts "FAIL $port $check: timed in only one of the netlist ($netlist_slack) and the model ($model_slack)"
            incr failures
            continue
        }
        # The model's arcs count from the tile's clock pin, so a bound that ignores clock latency
        # sees the tile's insertion delay as slack there.
        if {$kind eq "max_delay"} {
            lappend bounded [format "%s %s: %.1f ps in the netlist, %.1f ps in the model" $port $check $netlist_slack $model_slack]
            continue
        }
        set gap [expr {$model_slack - $netlist_slack}]
        if {abs($gap) > $tolerance} {
            puts [format "FAIL %s %s: %.1f ps in the model, %.1f ps in the netlist, %+.1f ps" $port $check $model_slack $netlist_slack $gap]
            incr failures
        }
        set key [list $group $check]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $netlist_slack $model_slack $gap $figure $figure]
            continue
        }
        lassign [dict get $groups $key] worst_netlist worst_model worst_gap low high
        dict set groups $key [list [expr {min($worst_netlist, $netlist_slack)}] [expr {min($worst_model, $model_slack)}] \
            [expr {abs($gap) > abs($worst_gap) ? $gap : $worst_gap}] [expr {min($low, $figure)}] [expr {max($high, $figure)}]]
    }
}

puts [format "%-16s %-5s %10s %10s %8s %19s" group check netlist model gap "model figure"]
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign [dict get $groups $key] worst_netlist worst_model worst_gap low high
    puts [format "%-16s %-5s %10.1f %10.1f %+8.1f %8.1f to %8.1f" {*}$key $worst_netlist $worst_model $worst_gap $low $high]
}
foreach line $bounded { puts "bounded by set_max_delay, not comparable: $line" }

# the sign-off's port items of the same mode and corner, against both
if {$report ne ""} {
    set channel [open $report r]
    set data [json::json2dict [read $channel]]
    close $channel
    foreach item [dict get $data checks slack items] {
        set name [dict get $item name]
        if {![regexp "^(output_setup|output_hold|setup|hold)/$mode/$corner\$" $name -> kind]} continue
        if {![regexp {^(-?[0-9.e+-]+) ns.*, (\S+) to (\S+)$} [dict get $item text] -> value from to]} continue
        set port [expr {[dict exists $netlist $to] ? $to : [dict exists $netlist $from] ? $from : ""}]
        if {$port eq ""} {
            puts [format "sign-off %s: %.1f ps, between registers" $name [expr {$value * 1000}]]
            continue
        }
        set column [expr {[string match *setup $kind] ? 0 : 2}]
        puts [format "sign-off %s: %.1f ps at %s; %s ps in the netlist, %s ps in the model" $name [expr {$value * 1000}] \
            $port [picoseconds [lindex [dict get $netlist $port] $column]] [picoseconds [lindex [dict get $model $port] $column]]]
    }
    foreach clock {clk pclk} {
        set figure clock_arrival_${clock}_${mode}_${corner}_ns
        if {[dict exists $data figures $figure]} {
            puts [format "sign-off mean arrival of %s: %.1f ps" $clock [expr {[dict get $data figures $figure] * 1000}]]
        }
    }
}

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "CHECK PASS"
