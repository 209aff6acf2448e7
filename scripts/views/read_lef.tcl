source scripts/views/ports.tcl
source flow/settings.tcl

set top $::env(DESIGN_TOP)
set lef $::env(VIEW_LEF)
set table $::env(PIN_TABLE)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

read_lef $::env(TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL $lef: no macro $top"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "%s: class %s, %.3f x %.3f um" $top [$master getType] $width $height]

proc side_of {x0 y0 x1 y1} {
    global width height
    set sides {}
    if {$x0 <= 0.0} { lappend sides west }
    if {$x1 >= $width} { lappend sides east }
    if {$y0 <= 0.0} { lappend sides south }
    if {$y1 >= $height} { lappend sides north }
    if {[llength $sides] != 1} { return inside }
    return $sides
}

# pins as the router reads them
set pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend layers [$layer getName]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        }
    }
    dict set pins $name [list [$mterm getSigType] [$mterm getIoType] [lsort -unique $layers] $boxes]
}

# signal pins against the interface document and the floorplan's sides and layers
set expected [interface_ports $::env(INTERFACE_DOC)]
set rows {}
foreach name [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $name] use direction layers boxes
    if {$use ne "SIGNAL"} continue
    if {[llength $boxes] != 1} {
        fail "$name: [llength $boxes] shapes, expected one"
        continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set side [side_of $x0 $y0 $x1 $y1]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend rows [list $name [string tolower $direction] $layers $side $x $y]

    if {![dict exists $expected $name]} {
        fail "$name: not a port of the interface document"
        continue
    }
    set want_direction [lindex [dict get $expected $name] 0]
    if {[string tolower $direction] ne $want_direction} {
        fail "$name: direction [string tolower $direction], the interface says $want_direction"
    }
    set want_side ""
    dict for {floorplan_side patterns} $pin_sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want_side $floorplan_side } }
    }
    if {$side ne $want_side} { fail "$name: on the $side side, the floorplan places it $want_side" }
    set want_layer [lindex $pin_layers [expr {$side in {north south} ? 1 : 0}]]
    if {$layers ne $want_layer} { fail "$name: on $layers, the floorplan places it on $want_layer" }
}
dict for {name entry} $expected {
    if {![dict exists $pins $name]} { fail "$name: port of the interface document without a pin" }
}

# supply pins
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $net]} {
        fail "$net: no pin"
        continue
    }
    lassign [dict get $pins $net] found_use direction layers boxes
    if {$found_use ne $use} { fail "$net: use $found_use, expected $use" }
    if {$layers ne $supply_pin_layer} { fail "$net: on $layers, expected $supply_pin_layer only" }
    set xs [lsort -real [lmap box $boxes { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
    puts [format "%s: %d straps on %s, x %.2f to %.2f um, each %.3f to %.3f um in y" $net [llength $boxes] \
        [join $layers ,] [lindex $xs 0] [lindex $xs end] [lindex $boxes 0 1] [lindex $boxes 0 3]]
}

# obstructions, layer by layer
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
    dict set blocked [$layer getName] [expr {[dict exists $blocked [$layer getName]] ? [dict get $blocked [$layer getName]] + $area : $area}]
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
foreach layer $routing {
    set share [expr {[dict exists $blocked $layer] ? 100.0 * [dict get $blocked $layer] / ($width * $height) : 0.0}]
    puts [format "obstruction %s: %.1f%% of the outline" $layer $share]
}
# the cells' pins on M1 up to the supply straps
foreach layer [lrange $routing 0 [lsearch -exact $routing $supply_pin_layer]] {
    if {![dict exists $blocked $layer]} { fail "$layer: no obstruction, though the tile draws on it" }
}

# pin table, and each side's groups in order along it
set channel [open $table w]
puts $channel [format "%-20s %-6s %-5s %-6s %9s %9s" pin dir layer side x y]
foreach row $rows { puts $channel [format "%-20s %-6s %-5s %-6s %9.3f %9.3f" {*}$row] }
close $channel
set groups {}
foreach row $rows {
    lassign $row name direction layers side x y
    set along [expr {$side in {north south} ? $x : $y}]
    set group [port_group $name]
    if {[dict exists $groups $side $group]} {
        lassign [dict get $groups $side $group] count low high
        dict set groups $side $group [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
        dict set groups $side $group [list 1 $along $along]
    }
}
dict for {side entries} $groups {
    set ordered [lsort -real -index 2 [lmap {group entry} $entries { list $group {*}$entry }]]
    foreach entry $ordered {
        puts [format "side %s: %-16s %3d pins, %.3f to %.3f um" $side {*}$entry]
    }
}
puts "[llength $rows] signal pins, written to $table"

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "CHECK PASS"
