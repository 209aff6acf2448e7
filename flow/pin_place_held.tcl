source flow/load.tcl

# the pins of release 1.1, so that the abstract of the tile does not change
source flow/pins_1.1.tcl

save_stage
