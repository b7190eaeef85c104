name,figure,value
ssm_engine,bench_chunk_cycles,3587
ssm_engine,bench_cycles,86775
ssm_engine,bench_latency_chunk_cycles,3592
ssm_engine,bench_steady_from_ns,29234.5
ssm_engine,bench_steady_to_ns,86616.5
ssm_engine,bench_tile_columns,4
ssm_engine,cell_area_um2,16879.2
ssm_engine,chunk_lane_cycles,14348
ssm_engine,core_area_um2,242910
ssm_engine,die_area_um2,310561
ssm_engine,excepted_endpoints,116
ssm_engine,exceptions,7
ssm_engine,hold_slack_ns,0.009434
ssm_engine,max_delays_ns,0.5
ssm_engine,period_ns,1
ssm_engine,power_mw,234.981
ssm_engine,setup_slack_ns,0.03163
ssm_engine,synth_cells,53145
ssm_engine,timed_endpoints,89586
ssm_engine,wire_length_um,1.84852e+06
ssm_engine_eco,bench_chunk_cycles,3588
ssm_engine_eco,bench_cycles,86843
ssm_engine_eco,bench_latency_chunk_cycles,3592
ssm_engine_eco,bench_steady_from_ns,29282.5
ssm_engine_eco,bench_steady_to_ns,86684.5
ssm_engine_eco,bench_tile_columns,4
ssm_engine_eco,cell_area_um2,16093.3
ssm_engine_eco,chunk_lane_cycles,14352
ssm_engine_eco,core_area_um2,242910
ssm_engine_eco,die_area_um2,310561
ssm_engine_eco,excepted_endpoints,116
ssm_engine_eco,exceptions,7
ssm_engine_eco,hold_slack_ns,0.00961
ssm_engine_eco,max_delays_ns,0.5
ssm_engine_eco,period_ns,1
ssm_engine_eco,power_mw,234.357
ssm_engine_eco,setup_slack_ns,0.038888
ssm_engine_eco,synth_cells,53328
ssm_engine_eco,timed_endpoints,89518
ssm_engine_eco,wire_length_um,1.82699e+06
ssm_tile,bench_chunk_cycles,3587
ssm_tile,bench_cycles,86775
ssm_tile,bench_latency_chunk_cycles,3592
ssm_tile,bench_steady_from_ns,29234.5
ssm_tile,bench_steady_to_ns,86616.5
ssm_tile,bench_tile_columns,4
ssm_tile,cell_area_um2,8856.11
ssm_tile,core_area_um2,11957.4
ssm_tile,die_area_um2,12434.5
ssm_tile,excepted_endpoints,0
ssm_tile,exceptions,4
ssm_tile,hold_slack_ns,0.008273
ssm_tile,period_ns,1
ssm_tile,power_mw,16.7074
ssm_tile,setup_slack_ns,0.027804
ssm_tile,synth_cells,40565
ssm_tile,timed_endpoints,57012
ssm_tile,wire_length_um,220893
