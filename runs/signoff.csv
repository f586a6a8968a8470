name,figure,value
sfe,bench_cycles,105390
sfe,bench_cycles_per_spot,4.9996
sfe,bench_pixels_per_cycle,2
sfe,cell_area_um2,1.03485e+06
sfe,core_area_um2,2.37509e+06
sfe,die_area_um2,2.44249e+06
sfe,excepted_endpoints,2064
sfe,exceptions,9
sfe,hold_slack_ns,0.093833
sfe,max_delays_ns,6.4
sfe,period_ns,6.4
sfe,power_mw,73.0618
sfe,setup_slack_ns,0.266009
sfe,synth_cells,44092
sfe,timed_endpoints,42507
sfe,wire_length_um,4.01145e+06
sfe_pair,bench_cycles,110758
sfe_pair,bench_cycles_per_spot,4.9996
sfe_pair,bench_pixels_per_cycle,3.8417
sfe_pair,cell_area_um2,61985.3
sfe_pair,core_area_um2,5.09549e+06
sfe_pair,die_area_um2,5.20903e+06
sfe_pair,excepted_endpoints,0
sfe_pair,exceptions,4
sfe_pair,hold_slack_ns,0.111592
sfe_pair,period_ns,6.4
sfe_pair,power_mw,153.667
sfe_pair,setup_slack_ns,0.756814
sfe_pair,synth_cells,1390
sfe_pair,timed_endpoints,2272
sfe_pair,wire_length_um,131615
