name,figure,value
mdet_tile,bench_mmse_block_cycles,255
mdet_tile,bench_pivot_cycles,17
mdet_tile,cell_area_um2,14452.2
mdet_tile,core_area_um2,39521.8
mdet_tile,die_area_um2,40600.3
mdet_tile,excepted_endpoints,444
mdet_tile,exceptions,12
mdet_tile,hold_slack_ns,0.009539
mdet_tile,max_delays_ns,11.25
mdet_tile,period_ns,1.25
mdet_tile,power_mw,62.2273
mdet_tile,setup_slack_ns,0.026837
mdet_tile,synth_cells,91414
mdet_tile,timed_endpoints,50134
mdet_tile,wire_length_um,812984
mdet_tile_leakage,bench_mmse_block_cycles,255
mdet_tile_leakage,bench_pivot_cycles,17
mdet_tile_leakage,cell_area_um2,14452.2
mdet_tile_leakage,core_area_um2,39521.8
mdet_tile_leakage,die_area_um2,40600.3
mdet_tile_leakage,excepted_endpoints,444
mdet_tile_leakage,exceptions,12
mdet_tile_leakage,hold_slack_ns,0.009436
mdet_tile_leakage,max_delays_ns,11.25
mdet_tile_leakage,period_ns,1.25
mdet_tile_leakage,power_mw,60.7738
mdet_tile_leakage,setup_slack_ns,0.0098
mdet_tile_leakage,synth_cells,91414
mdet_tile_leakage,timed_endpoints,50134
mdet_tile_leakage,wire_length_um,812984
mdet_tile_repairs,bench_mmse_block_cycles,255
mdet_tile_repairs,bench_pivot_cycles,17
mdet_tile_repairs,cell_area_um2,14407.9
mdet_tile_repairs,core_area_um2,39521.8
mdet_tile_repairs,die_area_um2,40600.3
mdet_tile_repairs,excepted_endpoints,444
mdet_tile_repairs,exceptions,12
mdet_tile_repairs,hold_slack_ns,0.009513
mdet_tile_repairs,max_delays_ns,11.25
mdet_tile_repairs,period_ns,1.25
mdet_tile_repairs,power_mw,60.6687
mdet_tile_repairs,setup_slack_ns,0.009728
mdet_tile_repairs,synth_cells,95208
mdet_tile_repairs,timed_endpoints,50186
mdet_tile_repairs,wire_length_um,818053
mdet_tile_feed,bench_mmse_block_cycles,255
mdet_tile_feed,bench_pivot_cycles,17
mdet_tile_feed,cell_area_um2,14356.1
mdet_tile_feed,core_area_um2,39521.8
mdet_tile_feed,die_area_um2,40600.3
mdet_tile_feed,excepted_endpoints,444
mdet_tile_feed,exceptions,12
mdet_tile_feed,hold_slack_ns,0.008361
mdet_tile_feed,max_delays_ns,11.25
mdet_tile_feed,period_ns,1.25
mdet_tile_feed,power_mw,60.4123
mdet_tile_feed,setup_slack_ns,0.010639
mdet_tile_feed,synth_cells,95067
mdet_tile_feed,timed_endpoints,50186
mdet_tile_feed,wire_length_um,813243
