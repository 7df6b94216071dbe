name,figure,value
dts_tile,bench_tile_freeze_cycles,32
dts_tile,bench_triplets_per_event,448
dts_tile,cell_area_um2,8543.84
dts_tile,core_area_um2,13378.6
dts_tile,die_area_um2,13888.3
dts_tile,excepted_endpoints,0
dts_tile,exceptions,2
dts_tile,hold_slack_ns,0.003735
dts_tile,period_ns,0.924
dts_tile,power_mw,11.5044
dts_tile,setup_slack_ns,0.017353
dts_tile,synth_cells,53283
dts_tile,timed_endpoints,33754
dts_tile,wire_length_um,273258
dts_top,bench_backpressure_freeze_cycles,1099
dts_top,bench_burst_freeze_cycles,4538
dts_top,bench_first_seed_latency,28
dts_top,bench_freeze_cycles,0
dts_top,bench_triplets_per_event,448
dts_top,cell_area_um2,9771.85
dts_top,core_area_um2,217804
dts_top,die_area_um2,219880
dts_top,excepted_endpoints,996
dts_top,exceptions,16
dts_top,hold_slack_ns,-0.075129
dts_top,max_delays_ns,0.924
dts_top,period_ns,0.924
dts_top,power_mw,148.094
dts_top,setup_slack_ns,-0.158142
dts_top,synth_cells,37733
dts_top,timed_endpoints,62568
dts_top,wire_length_um,1.40766e+06
