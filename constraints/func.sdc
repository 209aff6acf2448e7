# clocks
set core_period 1250
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is held low in mission mode, so the scan multiplexers pass functional data only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# clk: channel matrix and received vector streams, north edge
set core [at_mean_arrival clk]
set north_inputs [get_ports {h_axis_tdata[*] h_axis_tvalid h_axis_tlast h_axis_tuser[*] y_axis_tdata[*] y_axis_tvalid y_axis_tlast y_axis_tuser[*]}]
set north_outputs [get_ports {h_axis_tready y_axis_tready}]
set_input_delay {*}$core -max 500 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# clk: LLR stream, south edge
set south_inputs [get_ports llr_axis_tready]
set south_outputs [get_ports {llr_axis_tdata[*] llr_axis_tvalid llr_axis_tlast}]
set_input_delay {*}$core -max 560 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 560 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# clk: scan ports, which carry nothing while scan_en is low
set scan_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# pclk: APB slave
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and presetn are asynchronous at the pins and enter two-flop synchronisers, so only their
# skew to the first stages is bounded, by one period of the destination clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB crossing between pclk and clk
# the request and acknowledge are synchronised and the address and data are held stable for the
# whole four-phase handshake, so each direction is bounded by one core period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
