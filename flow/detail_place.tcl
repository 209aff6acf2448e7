source flow/load.tcl

estimate_parasitics -placement

# every port that switches gets its own buffer
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# scan_en stays under case analysis in both modes, so its buffer tree needs -case_ports
repair_design -case_ports

detailed_placement
optimize_mirroring
check_placement

save_stage
write_def $::env(OUTPUT_DEF)
