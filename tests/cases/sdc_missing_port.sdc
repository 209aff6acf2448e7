# an input delay on a port that the tile does not have
source constraints/func.sdc
set_input_delay -clock clk -max 500 [get_ports h_axis_tkeep]
