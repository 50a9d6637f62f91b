name,figure,value
nlb_engine,bench_block_cycles,16384
nlb_engine,bench_cycles,82550
nlb_engine,cell_area_um2,11511
nlb_engine,core_area_um2,399832
nlb_engine,die_area_um2,402735
nlb_engine,excepted_endpoints,38786
nlb_engine,exceptions,10
nlb_engine,hold_slack_ns,0.011836
nlb_engine,max_delays_ns,10.952
nlb_engine,period_ns,0.952
nlb_engine,power_mw,329.412
nlb_engine,setup_slack_ns,0.061679
nlb_engine,synth_cells,55059
nlb_engine,timed_endpoints,102353
nlb_engine,wire_length_um,1.21056e+06
nlb_engine_eco,bench_block_cycles,16384
nlb_engine_eco,bench_cycles,82550
nlb_engine_eco,cell_area_um2,11710.6
nlb_engine_eco,core_area_um2,399832
nlb_engine_eco,die_area_um2,402735
nlb_engine_eco,excepted_endpoints,38786
nlb_engine_eco,exceptions,10
nlb_engine_eco,hold_slack_ns,0.012929
nlb_engine_eco,max_delays_ns,10.952
nlb_engine_eco,period_ns,0.952
nlb_engine_eco,power_mw,332.812
nlb_engine_eco,setup_slack_ns,0.016903
nlb_engine_eco,synth_cells,55059
nlb_engine_eco,timed_endpoints,102353
nlb_engine_eco,wire_length_um,1.21453e+06
nlb_tile,bench_block_cycles,16402
nlb_tile,bench_cycles,71936
nlb_tile,cell_area_um2,18309.8
nlb_tile,core_area_um2,43898.6
nlb_tile,die_area_um2,44808.4
nlb_tile,excepted_endpoints,0
nlb_tile,exceptions,1
nlb_tile,hold_slack_ns,0.005102
nlb_tile,period_ns,0.952
nlb_tile,power_mw,66.7927
nlb_tile,setup_slack_ns,0.004404
nlb_tile,synth_cells,83183
nlb_tile,timed_endpoints,173012
nlb_tile,wire_length_um,830402
nlb_tile_eco,bench_block_cycles,16402
nlb_tile_eco,bench_cycles,71936
nlb_tile_eco,cell_area_um2,18484.2
nlb_tile_eco,core_area_um2,43898.6
nlb_tile_eco,die_area_um2,44808.4
nlb_tile_eco,excepted_endpoints,0
nlb_tile_eco,exceptions,1
nlb_tile_eco,hold_slack_ns,0.009936
nlb_tile_eco,period_ns,0.952
nlb_tile_eco,power_mw,67.5935
nlb_tile_eco,setup_slack_ns,0.003509
nlb_tile_eco,synth_cells,83183
nlb_tile_eco,timed_endpoints,173012
nlb_tile_eco,wire_length_um,835675
