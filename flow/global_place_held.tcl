source flow/load.tcl

# the scan swap replaced most cells, so macros and supply pins are checked again
source flow/gates.tcl
check_constraints
check_macros
check_supply_pins

# The pins stay where the pin stage put them, at the places that release 1.1 found over their cells,
# so the cells are placed to the pins and not the pins to the cells.
global_placement -timing_driven -routability_driven -density $place_density

save_stage
