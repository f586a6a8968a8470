name,figure,value
sfe,bench_cycles,105316
sfe,bench_cycles_per_spot,4.9996
sfe,bench_pixels_per_cycle,2
sfe,cell_area_um2,925420
sfe,core_area_um2,2.37509e+06
sfe,die_area_um2,2.44249e+06
sfe,excepted_endpoints,1856
sfe,exceptions,8
sfe,hold_slack_ns,0.101223
sfe,max_delays_ns,7.27
sfe,period_ns,7.27
sfe,power_mw,62.331
sfe,setup_slack_ns,0.840775
sfe,synth_cells,40383
sfe,timed_endpoints,37778
sfe,wire_length_um,3.57752e+06
sfe_pair,bench_cycles,110137
sfe_pair,bench_cycles_per_spot,4.9996
sfe_pair,bench_pixels_per_cycle,3.8417
sfe_pair,cell_area_um2,57775.9
sfe_pair,core_area_um2,5.09549e+06
sfe_pair,die_area_um2,5.20903e+06
sfe_pair,excepted_endpoints,0
sfe_pair,exceptions,4
sfe_pair,hold_slack_ns,0.073128
sfe_pair,period_ns,7.27
sfe_pair,power_mw,130.67
sfe_pair,setup_slack_ns,1.15529
sfe_pair,synth_cells,1392
sfe_pair,timed_endpoints,2272
sfe_pair,wire_length_um,118925
