#!/usr/bin/env tclsh

proc usage {} {
    puts stderr "usage: report_cells.tcl -list APPROVED \[-macros PATTERNS\] \[-max_slvt_pct 35\] \[-top NAME\] NETLIST.v|NETLIST.def ..."
    exit 2
}

set list_file ""
set macro_patterns {}
set max_slvt_pct 35.0
set top ""
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -list { set list_file [lindex $argv [incr i]] }
        -macros { set macro_patterns [split [lindex $argv [incr i]] ","] }
        -max_slvt_pct { set max_slvt_pct [lindex $argv [incr i]] }
        -top { set top [lindex $argv [incr i]] }
        default {
            if {[string match -* $word]} usage
            lappend netlists $word
        }
    }
}
if {$list_file eq "" || ![llength $netlists]} usage

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

set approved {}
foreach line [split [read_text $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    dict set approved $line 1
}
if {![dict size $approved]} { error "$list_file holds no cells" }

# instances as {name master} pairs, from the COMPONENTS section
proc def_instances {path} {
    set text [read_text $path]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} { error "$path: no COMPONENTS section" }
    set found {}
    foreach statement [split [string range $text $start $end] ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            lappend found [list $name $master]
        }
    }
    return $found
}

# leaf instances of a structural netlist, expanded down from the top module
proc verilog_instances {path top} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    set modules {}
    foreach chunk [split [regsub -all {\mendmodule\M} $text "\x01"] "\x01"] {
        if {![regexp {\mmodule\s+([^\s(;#]+)(.*)$} $chunk -> name body]} continue
        set cells {}
        foreach statement [split $body ";"] {
            set statement [string trim $statement]
            if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $statement -> master parameters instance]} continue
            if {$master in {input output inout wire reg assign supply0 supply1 tri wand wor logic module function task}} continue
            lappend cells [list $instance $master]
        }
        dict set modules $name $cells
    }
    if {![dict size $modules]} { error "$path: no module found" }
    if {$top eq ""} {
        set used {}
        dict for {name cells} $modules {
            foreach cell $cells { dict set used [lindex $cell 1] 1 }
        }
        set tops {}
        foreach name [dict keys $modules] {
            if {![dict exists $used $name]} { lappend tops $name }
        }
        if {[llength $tops] != 1} { error "$path: cannot tell the top module among [join $tops {, }]; give -top" }
        set top [lindex $tops 0]
    }
    if {![dict exists $modules $top]} { error "$path: no module $top" }
    return [expand $modules $top ""]
}

proc expand {modules module prefix} {
    set found {}
    foreach cell [dict get $modules $module] {
        lassign $cell instance master
        if {[dict exists $modules $master]} {
            lappend found {*}[expand $modules $master $prefix$instance/]
        } else {
            lappend found [list $prefix$instance $master]
        }
    }
    return $found
}

set failed 0
foreach path $netlists {
    if {![file readable $path]} {
        puts "FAIL $path: cannot be read"
        set failed 1
        continue
    }
    if {[regexp {\.def(\.gz)?$} $path]} {
        set instances [def_instances $path]
    } else {
        set instances [verilog_instances $path $top]
    }

    set off_list 0
    set macros 0
    set physical 0
    set logic 0
    set slvt 0
    foreach instance $instances {
        lassign $instance name master
        set is_macro 0
        foreach pattern $macro_patterns {
            if {[string match $pattern $master]} { set is_macro 1 }
        }
        if {$is_macro} {
            incr macros
            continue
        }
        if {![dict exists $approved $master]} {
            puts "off list: $name ($master)"
            incr off_list
        }
        # fill, decap and tap cells would dilute the share
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            incr physical
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }

    set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
    puts [format "%s: %d instances, %d macros, %d fill/decap/tap, %d logic of which %d SLVT (%.2f%%, limit %.1f%%), %d off the list" \
        $path [llength $instances] $macros $physical $logic $slvt $share $max_slvt_pct $off_list]
    if {$logic == 0} {
        puts "FAIL $path: no standard cells found"
        set failed 1
    }
    if {$off_list} {
        puts "FAIL $path: instances off the approved list: $off_list"
        set failed 1
    }
    if {$share > $max_slvt_pct} {
        puts [format "FAIL %s: SLVT share %.2f%% over %.1f%%" $path $share $max_slvt_pct]
        set failed 1
    }
}
if {$failed} { exit 1 }
puts "PASS"
