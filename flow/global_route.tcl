source flow/load.tcl
source flow/back_end.tcl
add_scenes
time_with_tree

set reports [file rootname $::env(OUTPUT_DB)]

# M2 and M3 also carry the rails' vias and the pin access
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

global_route -congestion_report_file ${reports}_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route"

# repair on the routes' parasitics, rerouting only the nets that change
global_route -start_incremental
repair_design_with_constant_trees
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt

estimate_parasitics -global_routing
report_slack "repaired"
report_design_area

# ASAP7's technology LEF has no antenna rules, so these find nothing there
repair_antennas -ratio_margin 10
check_antennas -report_file ${reports}_antenna.rpt

save_stage
