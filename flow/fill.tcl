source flow/load.tcl

# Plain fillers of every threshold flavour, because each must match the implant of its neighbours.
# Decaps placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage
write_def $::env(OUTPUT_DEF)
