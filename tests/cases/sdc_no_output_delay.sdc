# the valid of the LLR stream without its output delay, as if it were left out of the list
source constraints/func.sdc
unset_output_delay -clock clk [get_ports llr_axis_tvalid]
