# stops the stage after listing the first faults
proc gate_fail {gate faults} {
    set count [llength $faults]
    foreach fault [lrange $faults 0 19] { puts "gate $gate: $fault" }
    if {$count > 20} { puts "gate $gate: [expr {$count - 20}] more" }
    puts "GATE FAIL $gate: $count [expr {$count == 1 ? "fault" : "faults"}], the stage stops"
    exit 1
}

# macros inside the core, apart, on the manufacturing grid, turned R0 or MY and placed
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set faults {}

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {![llength $macros]} { lappend faults "no macro in the design" }

    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set where [format "%.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

        set status [$inst getPlacementStatus]
        if {$status ni {FIRM PLACED}} {
            lappend faults "$name is $status, not FIRM or PLACED"
            continue
        }
        if {[$inst getOrient] ni $::macro_orientations} {
            lappend faults "$name is turned [$inst getOrient], not one of $::macro_orientations"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name at $where reaches outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name at $where is off the manufacturing grid of [expr {$grid / double($dbu)}] um"
        }
        foreach other $macros {
            if {[string compare $name [$other getName]] >= 0} continue
            if {[$other getPlacementStatus] ni {FIRM PLACED}} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name at $where overlaps [$other getName]"
            }
        }
    }

    if {[llength $faults]} { gate_fail macros $faults }
    puts "gate macros: [llength $macros] macros legal"
}

# every supply pin of every instance on the net of its kind
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set nets {POWER VDD GROUND VSS}
    set faults {}

    set supply_pins {}
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $supply_pins $master_name]} {
            set pins {}
            foreach mterm [$master getMTerms] {
                set kind [$mterm getSigType]
                if {$kind in {POWER GROUND}} { lappend pins [$mterm getName] $kind }
            }
            dict set supply_pins $master_name $pins
        }
        foreach {pin kind} [dict get $supply_pins $master_name] {
            incr count
            set net [[$inst findITerm $pin] getNet]
            set expected [dict get $nets $kind]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/$pin is not connected"
            } elseif {[$net getName] ne $expected} {
                lappend faults "[$inst getName]/$pin is on [$net getName], not $expected"
            }
        }
    }

    if {[llength $faults]} { gate_fail supplies $faults }
    puts "gate supplies: $count supply pins on their nets"
}

# the grid of each supply in one piece, from its pins to every shape, and every supply pin on it
proc check_supplies {} {
    set faults {}
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} result] || $result != 1} {
            lappend faults "the grid of $net is not in one piece: $result"
        }
    }
    if {[llength $faults]} { gate_fail supplies $faults }
    check_supply_pins
}

# The constraints must read without a warning, since an object query that finds nothing only warns and
# the command that used it then does nothing. load.tcl keeps what read_sdc printed in sdc_messages.
proc check_constraints {} {
    set block [ord::get_db_block]
    set faults {}

    foreach line [split $::sdc_messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { lappend faults "$::env(SDC): $line" }
    }

    # check_setup also lists pins that are open until the scan stitch and pins that only a
    # set_max_delay bounds, so an endpoint fails only when it is connected and has no setup check
    tee -quiet -variable report { check_setup -verbose -unconstrained_endpoints }
    set listed 0
    foreach line [split $report "\n"] {
        if {[string match "*unconstrained endpoints*" $line]} {
            set listed 1
            continue
        }
        if {!$listed || ![regexp {^  (\S+)$} $line -> name]} {
            set listed 0
            continue
        }
        if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} continue
        }
        if {[get_property [sta::find_pin $name] slack_max] eq "INF"} {
            lappend faults "endpoint $name has no setup check"
        }
    }

    if {[llength $faults]} { gate_fail constraints $faults }
    puts "gate constraints: every query matched and every connected endpoint is timed"
}
