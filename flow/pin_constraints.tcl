source flow/bands.tcl

# lowest macro edge of the north row, so the west pins stay below it
set north_row_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {$bottom > $core_bottom + 1.0 && $bottom < $north_row_bottom} { set north_row_bottom $bottom }
}

# north: both input streams above their memories
set_io_pin_constraint -region [format "top:%.3f-%.3f" $core_left $west_edge] \
    -pin_names [get_ports {h_axis_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $east_edge $core_right] \
    -pin_names [get_ports {y_axis_*}]

# south: the LLR stream under its buffers
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $east_edge $core_right] \
    -pin_names [get_ports {llr_axis_*}]

# west: APB, clocks, resets and scan, below the north macro row
set_io_pin_constraint -region [format "left:%.3f-%.3f" $core_bottom $north_row_bottom] \
    -pin_names [get_ports {apb_* clk pclk rst_n presetn scan_*}]
