source flow/load.tcl
source flow/back_end.tcl
add_scenes
time_with_tree

set reports [file rootname $::env(OUTPUT_DB)]

detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1 -bottom_routing_layer [lindex $signal_layers 0]
check_antennas -report_file ${reports}_antenna.rpt

set markers 0
set channel [open ${reports}_drc.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
puts "detailed route: $markers router violations"

save_stage
write_def $::env(OUTPUT_DEF)
