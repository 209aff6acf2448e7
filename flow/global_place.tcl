source flow/load.tcl

# the scan swap replaced most cells, so macros and supply pins are checked again
source flow/gates.tcl
check_constraints
check_macros
check_supply_pins

# about 60% local density leaves the array band room for buffers and the clock tree
global_placement -timing_driven -routability_driven -density $place_density

save_stage
