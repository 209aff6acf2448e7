source flow/load.tcl

source flow/pin_constraints.tcl

# a first placement for the floorplan; global placement places the pins again next to their cells
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2

save_stage
