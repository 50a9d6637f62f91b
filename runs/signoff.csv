name,figure,value
nlb_engine,bench_block_cycles,16384
nlb_engine,bench_cycles,82613
nlb_engine,cell_area_um2,11664.7
nlb_engine,core_area_um2,399832
nlb_engine,die_area_um2,402735
nlb_engine,excepted_endpoints,38788
nlb_engine,exceptions,10
nlb_engine,hold_slack_ns,0.011932
nlb_engine,max_delays_ns,10.952
nlb_engine,period_ns,0.952
nlb_engine,power_mw,330.387
nlb_engine,setup_slack_ns,0.053745
nlb_engine,synth_cells,54956
nlb_engine,timed_endpoints,102358
nlb_engine,wire_length_um,1.21995e+06
nlb_engine_eco,bench_block_cycles,16384
nlb_engine_eco,bench_cycles,82613
nlb_engine_eco,cell_area_um2,11873.9
nlb_engine_eco,core_area_um2,399832
nlb_engine_eco,die_area_um2,402735
nlb_engine_eco,excepted_endpoints,38788
nlb_engine_eco,exceptions,10
nlb_engine_eco,hold_slack_ns,0.014122
nlb_engine_eco,max_delays_ns,10.952
nlb_engine_eco,period_ns,0.952
nlb_engine_eco,power_mw,333.645
nlb_engine_eco,setup_slack_ns,0.01727
nlb_engine_eco,synth_cells,54956
nlb_engine_eco,timed_endpoints,102358
nlb_engine_eco,wire_length_um,1.22364e+06
nlb_tile,bench_block_cycles,16402
nlb_tile,bench_cycles,71936
nlb_tile,cell_area_um2,18311.7
nlb_tile,core_area_um2,43898.6
nlb_tile,die_area_um2,44808.4
nlb_tile,excepted_endpoints,0
nlb_tile,exceptions,1
nlb_tile,hold_slack_ns,0.007387
nlb_tile,period_ns,0.952
nlb_tile,power_mw,67.0859
nlb_tile,setup_slack_ns,0.007186
nlb_tile,synth_cells,83219
nlb_tile,timed_endpoints,173012
nlb_tile,wire_length_um,820067
nlb_tile_eco,bench_block_cycles,16402
nlb_tile_eco,bench_cycles,71936
nlb_tile_eco,cell_area_um2,18478.3
nlb_tile_eco,core_area_um2,43898.6
nlb_tile_eco,die_area_um2,44808.4
nlb_tile_eco,excepted_endpoints,0
nlb_tile_eco,exceptions,1
nlb_tile_eco,hold_slack_ns,0.007068
nlb_tile_eco,period_ns,0.952
nlb_tile_eco,power_mw,67.8501
nlb_tile_eco,setup_slack_ns,0.002187
nlb_tile_eco,synth_cells,83219
nlb_tile_eco,timed_endpoints,173012
nlb_tile_eco,wire_length_um,825315
