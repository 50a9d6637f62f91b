name,figure,value
nlb_engine,bench_block_cycles,16384
nlb_engine,bench_cycles,82550
nlb_engine,cell_area_um2,11468.4
nlb_engine,core_area_um2,397903
nlb_engine,die_area_um2,400799
nlb_engine,excepted_endpoints,38786
nlb_engine,exceptions,10
nlb_engine,hold_slack_ns,0.001688
nlb_engine,max_delays_ns,10.952
nlb_engine,period_ns,0.952
nlb_engine,power_mw,330.537
nlb_engine,setup_slack_ns,0.059079
nlb_engine,synth_cells,55007
nlb_engine,timed_endpoints,102353
nlb_engine,wire_length_um,1.19903e+06
nlb_tile,bench_block_cycles,16402
nlb_tile,bench_cycles,71936
nlb_tile,cell_area_um2,18270.4
nlb_tile,core_area_um2,43559.9
nlb_tile,die_area_um2,44466.2
nlb_tile,excepted_endpoints,0
nlb_tile,exceptions,1
nlb_tile,hold_slack_ns,0.007142
nlb_tile,period_ns,0.952
nlb_tile,power_mw,67.0194
nlb_tile,setup_slack_ns,0.004476
nlb_tile,synth_cells,83143
nlb_tile,timed_endpoints,173012
nlb_tile,wire_length_um,817268
