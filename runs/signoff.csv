name,figure,value
rxbf_tile,bench_beam_interval_cycles,16
rxbf_tile,bench_beam_interval_max_cycles,16
rxbf_tile,bench_cycles,8497
rxbf_tile,bench_steady_from_ns,5913.3
rxbf_tile,bench_steady_to_ns,9024.1
rxbf_tile,cell_area_um2,2692.53
rxbf_tile,core_area_um2,4027.35
rxbf_tile,die_area_um2,4124.86
rxbf_tile,excepted_endpoints,0
rxbf_tile,exceptions,1
rxbf_tile,hold_slack_ns,0.005433
rxbf_tile,period_ns,1.111
rxbf_tile,power_mw,1.99713
rxbf_tile,setup_slack_ns,0.014074
rxbf_tile,synth_cells,17550
rxbf_tile,timed_endpoints,14353
rxbf_tile,wire_length_um,89743.9
