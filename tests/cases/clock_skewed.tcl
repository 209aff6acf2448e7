# A clock tree with one port register clocked late: six buffers in front of the clock pin of a
# register that h_axis_tvalid reaches put it far outside the 30 ps window about the mean.
source flow/load.tcl

set register [lindex [get_fanout -from [get_ports h_axis_tvalid] -endpoints_only -flat] 0]
set clock_pin [get_full_name [$register instance]]/CLK
for {set step 0} {$step < 6} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -buffer_name late_clock -net_name late_clock
}
detailed_placement
puts "late clock: $clock_pin"

write_db $::env(OUTPUT_DB)
