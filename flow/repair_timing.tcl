source flow/load.tcl
source flow/back_end.tcl
add_scenes
time_with_tree

estimate_parasitics -placement
repair_design_with_constant_trees

# setup first, then hold, in both modes at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

detailed_placement
check_placement

estimate_parasitics -placement
report_slack "repaired"
report_design_area

save_stage
write_def $::env(OUTPUT_DEF)
