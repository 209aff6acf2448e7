# floorplan
set core_utilization 0.53
set core_aspect 4.0
# the outline fixed at RTL freeze (7f2951a), from the starting utilization of that scan-swapped netlist
set core_size {397.764 99.360}
set row_height 0.270
set site_width 0.054
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {4 * $row_height}]

# macro bands, as shares of the core width (124 and 256 um of the 356 um trial core)
set west_band_end [expr {124.0 / 356.0}]
set east_band_start [expr {256.0 / 356.0}]
set macro_bands {
    u_hmem* {north west}
    u_cmem {south west}
    u_ymem* {north east}
    u_gmem {south east}
    u_lmem* {south east}
}
set macro_orientations {R0 MY}
set macro_halo 2.0

# pins
set pin_layers {M4 M5}
set pin_sides {
    north {h_axis_* y_axis_*}
    south {llr_axis_*}
    west {apb_* clk pclk rst_n presetn scan_*}
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# routing
# signal wires start on M2, as in the platform's own flow: router wire on M1 merges with the cells' pin
# shapes and breaks the cell rules of the layout deck (V0.M1.AUX.3), so M1 carries only the pins
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# placement
set place_density 0.62

# scan
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R
