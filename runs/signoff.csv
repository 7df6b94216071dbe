name,figure,value
dts_tile,bench_seed_backlog_cycles,0
dts_tile,bench_tile_freeze_cycles,32
dts_tile,bench_triplets_per_event,448
dts_tile,cell_area_um2,8546.94
dts_tile,core_area_um2,13378.6
dts_tile,die_area_um2,13888.3
dts_tile,excepted_endpoints,0
dts_tile,exceptions,2
dts_tile,hold_slack_ns,0.004263
dts_tile,period_ns,0.924
dts_tile,power_mw,11.6806
dts_tile,setup_slack_ns,0.018613
dts_tile,synth_cells,53341
dts_tile,timed_endpoints,33760
dts_tile,wire_length_um,275291
dts_top,bench_backpressure_freeze_cycles,913
dts_top,bench_burst_freeze_cycles,4303
dts_top,bench_dense_sector_aborted,0
dts_top,bench_dense_sector_freeze_cycles,0
dts_top,bench_first_seed_latency,28
dts_top,bench_freeze_cycles,0
dts_top,bench_triplets_per_event,448
dts_top,cell_area_um2,10781.7
dts_top,core_area_um2,226554
dts_top,die_area_um2,228662
dts_top,excepted_endpoints,1004
dts_top,exceptions,16
dts_top,hold_slack_ns,-0.027658
dts_top,max_delays_ns,0.924
dts_top,period_ns,0.924
dts_top,power_mw,147.114
dts_top,setup_slack_ns,0.014997
dts_top,synth_cells,39038
dts_top,timed_endpoints,71102
dts_top,wire_length_um,1.2999e+06
