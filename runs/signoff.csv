name,figure,value
colugo_rsu,bench_fp_chain_interval,3.984
colugo_rsu,bench_fp_two_chain_interval,2
colugo_rsu,bench_idle_end_ns,6744.8
colugo_rsu,bench_idle_start_ns,4544.6
colugo_rsu,bench_latency_cycles,26
colugo_rsu,bench_load_end_ns,2356.7
colugo_rsu,bench_load_start_ns,566.3
colugo_rsu,bench_warp_interval,2
colugo_rsu,cell_area_um2,7444.48
colugo_rsu,core_area_um2,99104.6
colugo_rsu,die_area_um2,101871
colugo_rsu,excepted_endpoints,140
colugo_rsu,exceptions,14
colugo_rsu,hold_slack_ns,0.002353
colugo_rsu,max_delays_ns,0.889
colugo_rsu,period_ns,0.889
colugo_rsu,power_mw,235.893
colugo_rsu,setup_slack_ns,0.035726
colugo_rsu,synth_cells,23761
colugo_rsu,timed_endpoints,59114
colugo_rsu,wire_length_um,691425
rsu_tile,bench_load_end_ns,2202.8
rsu_tile,bench_load_start_ns,84.5
rsu_tile,cell_area_um2,2848.92
rsu_tile,core_area_um2,4335.39
rsu_tile,die_area_um2,4673.88
rsu_tile,excepted_endpoints,0
rsu_tile,exceptions,1
rsu_tile,hold_slack_ns,0.00744
rsu_tile,period_ns,0.889
rsu_tile,power_mw,16.8043
rsu_tile,setup_slack_ns,0.017204
rsu_tile,synth_cells,17489
rsu_tile,timed_endpoints,15636
rsu_tile,wire_length_um,72142
