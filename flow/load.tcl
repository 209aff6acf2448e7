set platform $::env(PLATFORM_DIR)
source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach path $::env(LIB_FILES) { read_liberty $path }

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    foreach path $::env(LEF_FILES) { read_lef $path }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}

# what reading the constraints printed, for the constraint gate of global placement
tee -variable sdc_messages [list read_sdc $::env(SDC)]
source $platform/setRC.tcl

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

# approved cells only, for every step that adds or resizes cells
set_dont_use [read_words $::env(DONT_USE)]

proc save_stage {} {
    write_db $::env(OUTPUT_DB)
}
