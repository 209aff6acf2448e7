# ports of the interface document's port table, as {bit {direction group}}
proc interface_ports {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel

    set start [lsearch -regexp $lines {^Ports$}]
    if {$start < 0} { error "$path: no Ports section" }
    set rows {}
    set row {}
    foreach line [lrange $lines $start end] {
        if {[regexp {^[A-Z][a-z]} $line] && [llength $rows]} break
        if {[regexp {^   \* - (.*)$} $line -> cell]} {
            if {[llength $row]} { lappend rows $row }
            set row [list $cell]
        } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $row]} {
            lappend row $cell
        }
    }
    if {[llength $row]} { lappend rows $row }

    set ports {}
    foreach row [lrange $rows 1 end] {
        lassign $row name_cell direction_cell width
        set names [lmap {match name} [regexp -all -inline {``([a-z_]+)``} $name_cell] { set name }]
        set directions [lmap word [split $direction_cell ,] { dict get {in input out output} [string trim $word] }]
        regexp {^[0-9]+} $width width
        foreach name $names {
            set direction [lindex $directions [expr {[llength $directions] > 1 ? [lsearch -exact $names $name] : 0}]]
            if {$width == 1} {
                dict set ports $name [list $direction $name]
                continue
            }
            for {set bit 0} {$bit < $width} {incr bit} { dict set ports "$name\[$bit\]" [list $direction $name] }
        }
    }
    return $ports
}

# the port name without its bit index
proc port_group {name} {
    regsub {\[[0-9]+\]$} $name ""
}

# ports other than the clocks' sources, by name, in the timer
proc data_ports {} {
    set clock_ports [concat {*}[lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]]
    lmap port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        if {$port in $clock_ports} continue
        set port
    }
}

# the worst setup (max) or hold (min) path from an input or to an output, or nothing
proc worst_path {port delay} {
    set direction [get_property [get_ports $port] direction]
    set paths [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] [get_ports $port] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    lindex $paths 0
}
