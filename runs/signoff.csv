name,figure,value
sfe,bench_cycles,105390
sfe,bench_cycles_per_spot,4.9996
sfe,bench_pixels_per_cycle,2
sfe,cell_area_um2,981512
sfe,core_area_um2,2.37509e+06
sfe,die_area_um2,2.44249e+06
sfe,excepted_endpoints,1856
sfe,exceptions,8
sfe,hold_slack_ns,0.100604
sfe,max_delays_ns,6.4
sfe,period_ns,6.4
sfe,power_mw,73.968
sfe,setup_slack_ns,0.324663
sfe,synth_cells,41307
sfe,timed_endpoints,40008
sfe,wire_length_um,3.65135e+06
sfe_eco1,bench_cycles,105390
sfe_eco1,bench_cycles_per_spot,4.9996
sfe_eco1,bench_pixels_per_cycle,2
sfe_eco1,cell_area_um2,981512
sfe_eco1,core_area_um2,2.37509e+06
sfe_eco1,die_area_um2,2.44249e+06
sfe_eco1,excepted_endpoints,1856
sfe_eco1,exceptions,8
sfe_eco1,hold_slack_ns,0.100604
sfe_eco1,max_delays_ns,6.4
sfe_eco1,period_ns,6.4
sfe_eco1,power_mw,73.9688
sfe_eco1,setup_slack_ns,0.324663
sfe_eco1,synth_cells,41402
sfe_eco1,timed_endpoints,40010
sfe_eco1,wire_length_um,3.65202e+06
sfe_pair,bench_cycles,110758
sfe_pair,bench_cycles_per_spot,4.9996
sfe_pair,bench_pixels_per_cycle,3.8417
sfe_pair,cell_area_um2,56928.6
sfe_pair,core_area_um2,5.09549e+06
sfe_pair,die_area_um2,5.20903e+06
sfe_pair,excepted_endpoints,0
sfe_pair,exceptions,4
sfe_pair,hold_slack_ns,0.124264
sfe_pair,period_ns,6.4
sfe_pair,power_mw,154.808
sfe_pair,setup_slack_ns,0.611577
sfe_pair,synth_cells,1390
sfe_pair,timed_endpoints,2272
sfe_pair,wire_length_um,119781
sfe_pair_eco1,bench_cycles,110758
sfe_pair_eco1,bench_cycles_per_spot,4.9996
sfe_pair_eco1,bench_pixels_per_cycle,3.8417
sfe_pair_eco1,cell_area_um2,57590.9
sfe_pair_eco1,core_area_um2,5.09549e+06
sfe_pair_eco1,die_area_um2,5.20903e+06
sfe_pair_eco1,excepted_endpoints,0
sfe_pair_eco1,exceptions,4
sfe_pair_eco1,hold_slack_ns,0.124674
sfe_pair_eco1,period_ns,6.4
sfe_pair_eco1,power_mw,154.811
sfe_pair_eco1,setup_slack_ns,0.772562
sfe_pair_eco1,synth_cells,1390
sfe_pair_eco1,timed_endpoints,2272
sfe_pair_eco1,wire_length_um,118334
