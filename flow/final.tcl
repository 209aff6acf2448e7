source flow/load.tcl
source flow/back_end.tcl
add_scenes
time_with_tree

set stem [file rootname $::env(OUTPUT_DB)]

# database, DEF and netlist first, because extraction drops the router's patches
save_stage
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [physical_only_cells] ${stem}.v

extract_routed ${stem}.spef
report_slack "final"
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} > ${stem}_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew cap fanout} > ${stem}_hold.rpt
report_clock_skew
report_design_area
check_placement
