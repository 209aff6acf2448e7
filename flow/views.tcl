# One corner a session, because with both loaded the fast model took the slow clock-to-output.
# The SDC has no set_driving_cell, which would count the clock port's driver into every arc.
source flow/load.tcl
source flow/back_end.tcl
time_with_tree

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set name $::env(DESIGN_TOP)
file mkdir $folder

extract_routed $folder/${name}_${corner}.spef

write_timing_model -library_name ${name}_${corner} $folder/${name}_${corner}.lib

# early and late arrival of the rising clock edge at a register's clock pin
proc clock_pin_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin"
    }
    list $early $late
}

# The port delays count from the register nearest the mean clock arrival, which the timer
# takes at its late arrival for setup and its early one for hold. The hand-off SDC writes those
# arrivals in as numbers, so it needs neither the pin nor the helper that picks it. The credit
# for the clock path that an output's register shares with that pin is lost, so output paths
# come out a little tighter than in the flow.
proc write_standalone_sdc {mode arrivals} {
    global folder name corner means
    close [file tempfile written .sdc]
    write_sdc -mode $mode -digits 4 $written

    set input [open $written r]
    set lines [split [read $input] "\n"]
    close $input
    file delete $written

    set label [regsub {^view_} $mode ""]
    set body {}
    set used {}
    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max)(.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
    foreach line $lines {
        if {[string match "#*" $line] || $line eq ""} continue
        if {[regexp $pattern $line -> command direction delay clock side middle pin rest]} {
            if {![dict exists $arrivals $clock $pin]} { dict set arrivals $clock $pin [clock_pin_arrival $pin $clock] }
            lassign [dict get $arrivals $clock $pin] early late
            dict set used $clock $pin [list $early $late]
            set offset [expr {($direction eq "input") == ($side eq "max") ? $late : $early}]
            set delay [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
            set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s%s%s" $command $delay $clock $side $middle $rest]
        }
        if {[regexp {reference_pin|^\s*source\s} $line]} {
            error "$label: the written constraints keep a line that does not stand alone: $line"
        }
        lappend body $line
    }

    set output [open $folder/${name}_${label}_${corner}.sdc w]
    puts $output "# $name, mode $label, corner $corner, from the routed database"
    puts $output "# port delays count from the clock arrival at the register nearest the mean, late for setup and early for hold"
    dict for {clock pins} $used {
        dict for {pin times} $pins {
            puts $output [format "# %s: %s, early %.1f ps, late %.1f ps, mean of the registers %.1f ps" \
                $clock $pin {*}$times [dict get $means $clock]]
            puts [format "views %s %s: %s from %s, early %.1f ps, late %.1f ps" $label $corner $clock $pin {*}$times]
        }
    }
    puts $output "set_units -time ps -capacitance fF"
    puts $output [join $body "\n"]
    close $output
    return $arrivals
}

# Each mode's full constraints, drivers included, go into a mode of their own, which then
# takes the session's one scene. Reading into a mode that exists keeps what it had.
read_sdc -mode view_func $::env(FUNC_SDC)
set means {}
foreach clock {clk pclk} { dict set means $clock [mean_clock_arrival $clock] }
set arrivals [write_standalone_sdc view_func {}]
read_sdc -mode view_shift $::env(SHIFT_SDC)
write_standalone_sdc view_shift $arrivals

# views that do not depend on the corner come from the slow session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/${name}.lef
    write_verilog -remove_cells [physical_only_cells] $folder/${name}.v
}
