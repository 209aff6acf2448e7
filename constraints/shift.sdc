# clocks
# both clock ports are driven by the tester at 100 MHz and in phase, so clk and pclk are timed together
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is held high while the chains shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

set port_budget [expr {0.45 * $shift_period}]

# clk: streams and scan
set core [at_mean_arrival clk]
set core_inputs [get_ports {h_axis_tdata[*] h_axis_tvalid h_axis_tlast h_axis_tuser[*] y_axis_tdata[*] y_axis_tvalid y_axis_tlast y_axis_tuser[*] llr_axis_tready scan_in[*]}]
set core_outputs [get_ports {h_axis_tready y_axis_tready llr_axis_tdata[*] llr_axis_tvalid llr_axis_tlast scan_out[*]}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# pclk: APB slave
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $port_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $port_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and presetn stay asynchronous at the pins in every mode and enter two-flop synchronisers,
# so only their skew to the first stages is bounded, by one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
