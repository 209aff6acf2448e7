set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

proc read_words {path} {
    set channel [open $path r]
    set words {}
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend words $line }
    }
    close $channel
    return $words
}

# libraries, macros last because the first file sets the units
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

# approved cells only
set_dont_use [read_words $::env(SYNTH_DONT_USE)]
# scan flops come from the swap after the floorplan, so synthesis must not use them as enable flops
set_dont_use -quiet {SDFH* SDFL*}

# registers stay as the RTL names them, with their own polarity, for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist $out/synth.v
