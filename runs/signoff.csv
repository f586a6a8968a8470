name,figure,value
sfe,bench_cycles,105316
sfe,bench_cycles_per_spot,4.9996
sfe,bench_pixels_per_cycle,2
sfe,cell_area_um2,956728
sfe,core_area_um2,2.37509e+06
sfe,die_area_um2,2.44249e+06
sfe,excepted_endpoints,1856
sfe,exceptions,8
sfe,hold_slack_ns,0.067313
sfe,max_delays_ns,7.27
sfe,period_ns,7.27
sfe,power_mw,93.7651
sfe,setup_slack_ns,0.407819
sfe,synth_cells,40015
sfe,timed_endpoints,38276
sfe,wire_length_um,4.26555e+06
