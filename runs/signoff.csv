name,figure,value
rxbf_cluster,bench_beam_interval_cycles,16
rxbf_cluster,bench_beam_interval_max_cycles,16
rxbf_cluster,bench_cycles,8497
rxbf_cluster,bench_steady_from_ns,5913.3
rxbf_cluster,bench_steady_to_ns,9024.1
rxbf_cluster,cell_area_um2,2046.97
rxbf_cluster,core_area_um2,76666.2
rxbf_cluster,die_area_um2,76788
rxbf_cluster,excepted_endpoints,340
rxbf_cluster,exceptions,22
rxbf_cluster,hold_slack_ns,0.003734
rxbf_cluster,max_delays_ns,29.222
rxbf_cluster,period_ns,1.111
rxbf_cluster,power_mw,39.6087
rxbf_cluster,setup_slack_ns,0.012086
rxbf_cluster,synth_cells,12498
rxbf_cluster,timed_endpoints,15522
rxbf_cluster,wire_length_um,171274
rxbf_tile,bench_beam_interval_cycles,16
rxbf_tile,bench_beam_interval_max_cycles,16
rxbf_tile,bench_cycles,8497
rxbf_tile,bench_steady_from_ns,5913.3
rxbf_tile,bench_steady_to_ns,9024.1
rxbf_tile,cell_area_um2,2601.1
rxbf_tile,core_area_um2,4027.35
rxbf_tile,die_area_um2,4124.86
rxbf_tile,excepted_endpoints,0
rxbf_tile,exceptions,1
rxbf_tile,hold_slack_ns,0.005957
rxbf_tile,period_ns,1.111
rxbf_tile,power_mw,1.97455
rxbf_tile,setup_slack_ns,0.01325
rxbf_tile,synth_cells,17550
rxbf_tile,timed_endpoints,14429
rxbf_tile,wire_length_um,104397
