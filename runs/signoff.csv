name,figure,value
dursley_aoa,bench_lanes,6
dursley_aoa,bench_occasion_cycles,387183
dursley_aoa,bench_pair_cycles,6045
dursley_aoa,cell_area_um2,23783.5
dursley_aoa,core_area_um2,71092.1
dursley_aoa,die_area_um2,73275.3
dursley_aoa,excepted_endpoints,448
dursley_aoa,exceptions,18
dursley_aoa,hold_slack_ns,0.003264
dursley_aoa,max_delays_ns,1
dursley_aoa,occasion_cycles_beyond_sweeps,37657.7
dursley_aoa,period_ns,1
dursley_aoa,power_mw,105.939
dursley_aoa,setup_slack_ns,0.005312
dursley_aoa,synth_cells,134727
dursley_aoa,timed_endpoints,102706
dursley_aoa,wire_length_um,1.01762e+06
dursley_aoa_eco,bench_lanes,6
dursley_aoa_eco,bench_occasion_cycles,387174
dursley_aoa_eco,bench_pair_cycles,6045
dursley_aoa_eco,cell_area_um2,23615.3
dursley_aoa_eco,core_area_um2,71092.1
dursley_aoa_eco,die_area_um2,73275.3
dursley_aoa_eco,excepted_endpoints,448
dursley_aoa_eco,exceptions,18
dursley_aoa_eco,hold_slack_ns,0.007402
dursley_aoa_eco,max_delays_ns,1
dursley_aoa_eco,occasion_cycles_beyond_sweeps,37648.7
dursley_aoa_eco,period_ns,1
dursley_aoa_eco,power_mw,106.071
dursley_aoa_eco,setup_slack_ns,0.010073
dursley_aoa_eco,synth_cells,134832
dursley_aoa_eco,timed_endpoints,102308
dursley_aoa_eco,wire_length_um,1.01637e+06
