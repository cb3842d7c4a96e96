name,figure,value
rsu_tile,bench_fp_chain_interval,3.984
rsu_tile,bench_fp_two_chain_interval,2
rsu_tile,bench_idle_end_ns,6744.8
rsu_tile,bench_idle_start_ns,4544.6
rsu_tile,bench_latency_cycles,26
rsu_tile,bench_load_end_ns,2356.7
rsu_tile,bench_load_start_ns,566.3
rsu_tile,bench_warp_interval,2
rsu_tile,cell_area_um2,2813.53
rsu_tile,core_area_um2,4335.39
rsu_tile,die_area_um2,4673.88
rsu_tile,excepted_endpoints,0
rsu_tile,exceptions,2
rsu_tile,hold_slack_ns,0.006049
rsu_tile,period_ns,0.889
rsu_tile,power_mw,8.3089
rsu_tile,setup_slack_ns,0.013689
rsu_tile,synth_cells,17475
rsu_tile,timed_endpoints,12584
rsu_tile,wire_length_um,71157.4
