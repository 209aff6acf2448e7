source flow/load.tcl

# about 60% local density leaves the array band room for buffers and the clock tree
global_placement -timing_driven -routability_driven -density $place_density

save_stage
