proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    regexp {^SDF} [[$inst getMaster] getName]
}

# the port or cell pin that drives a net, looked for behind buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list cell $driver] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# the clock port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [source_of [$iterm getNet]] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "cell"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^ICG} [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm CLK]
    }
    return ""
}

# a synchroniser's first stage takes its data straight from a port or from a flop of another clock
proc first_stage {inst} {
    lassign [source_of [[$inst findITerm D] getNet]] kind driver
    if {$kind eq "port"} { return 1 }
    if {$kind ne "cell"} { return 0 }
    set source [$driver getInst]
    if {![is_scan_flop $source]} { return 0 }
    expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}
}

# the scan inputs (SI pins, lockup latch inputs) and scan output ports that a net reaches through
# repeaters, as {pin ITERM} and {port BTERM}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { lappend found [list port $term] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list pin $iterm]
            } elseif {[string match scan_lockup* [$inst getName]] && $pin eq "D"} {
                lappend found [list pin $iterm]
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
