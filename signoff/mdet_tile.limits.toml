# MIMO detector tile, the specification's limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# scan shift, both clock ports driven at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# north edge streams
[[timing.port]]
name = ["h_axis_*", "y_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge stream
[[timing.port]]
name = ["llr_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drivers and loads
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# measured by the testbench
[[goal]]
figure = "bench_pivot_cycles"
max = 24

[[goal]]
figure = "bench_mmse_block_cycles"
max = 256

# outline fixed at RTL freeze: 399.924 x 101.520 um, from 53% utilization of the scan-swapped netlist
[[goal]]
figure = "die_area_um2"
max = 40601
