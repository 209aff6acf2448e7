source flow/load.tcl

# the scan swap replaced most cells, so macros and supply pins are checked again
source flow/gates.tcl
check_constraints
check_macros
check_supply_pins

# The pins are placed again over the cells they serve, from a first placement that ignores them. Placed
# from the floorplan alone, the matrix stream's pins spread over the memory row while their registers sat
# east of it, and their wires filled the strip above u_hmem5 (global route overflow of run lead-route-4).
global_placement -skip_io -density $place_density
source flow/pin_constraints.tcl
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2

# about 60% local density leaves the array band room for buffers and the clock tree
global_placement -timing_driven -routability_driven -density $place_density

save_stage
