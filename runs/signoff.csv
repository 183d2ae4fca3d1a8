name,figure,value
mocoa_tae,bench_bins_per_cycle,1
mocoa_tae,cell_area_um2,627069
mocoa_tae,core_area_um2,7.4174e+06
mocoa_tae,die_area_um2,7.4174e+06
mocoa_tae,excepted_endpoints,775
mocoa_tae,exceptions,18
mocoa_tae,hold_slack_ns,0.072703
mocoa_tae,max_delays_ns,8
mocoa_tae,period_ns,8.503
mocoa_tae,power_mw,167.623
mocoa_tae,setup_slack_ns,0.155282
mocoa_tae,synth_cells,35374
mocoa_tae,timed_endpoints,39461
mocoa_tae,wire_length_um,2.83611e+06
tae_collector,bench_bins_per_cycle,1
tae_collector,cell_area_um2,239410
tae_collector,core_area_um2,1.01348e+06
tae_collector,die_area_um2,1.03075e+06
tae_collector,excepted_endpoints,16
tae_collector,exceptions,6
tae_collector,hold_slack_ns,0.085358
tae_collector,max_delays_ns,8
tae_collector,period_ns,8.503
tae_collector,power_mw,28.3264
tae_collector,setup_slack_ns,0.030452
tae_collector,synth_cells,12652
tae_collector,timed_endpoints,15724
tae_collector,wire_length_um,1.00396e+06
