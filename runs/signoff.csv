name,figure,value
ssm_tile,bench_chunk_cycles,3588
ssm_tile,bench_cycles,86933
ssm_tile,bench_latency_chunk_cycles,3593
ssm_tile,bench_steady_from_ns,29366.5
ssm_tile,bench_steady_to_ns,86774.5
ssm_tile,bench_tile_columns,4
ssm_tile,cell_area_um2,8856.11
ssm_tile,core_area_um2,11957.4
ssm_tile,die_area_um2,12434.5
ssm_tile,excepted_endpoints,0
ssm_tile,exceptions,4
ssm_tile,hold_slack_ns,0.008273
ssm_tile,period_ns,1
ssm_tile,power_mw,16.6918
ssm_tile,setup_slack_ns,0.027804
ssm_tile,synth_cells,40565
ssm_tile,timed_endpoints,57012
ssm_tile,wire_length_um,220893
