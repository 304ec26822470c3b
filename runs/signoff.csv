name,figure,value
pnc,bench_latency_extra_cycles,12
pnc,bench_samples_per_kcycle,925.22
pnc,cell_area_um2,7818.77
pnc,core_area_um2,56771
pnc,die_area_um2,58236
pnc,excepted_endpoints,3626
pnc,exceptions,16
pnc,hold_slack_ns,0.00511
pnc,max_delays_ns,4.47
pnc,period_ns,0.94118
pnc,power_mw,60.7735
pnc,setup_slack_ns,0.024751
pnc,synth_cells,50054
pnc,timed_endpoints,35131
pnc,wire_length_um,365893
pnc_eco1,bench_latency_extra_cycles,12
pnc_eco1,bench_samples_per_kcycle,925.22
pnc_eco1,cell_area_um2,7818.77
pnc_eco1,core_area_um2,56771
pnc_eco1,die_area_um2,58236
pnc_eco1,excepted_endpoints,3626
pnc_eco1,exceptions,16
pnc_eco1,hold_slack_ns,0.00511
pnc_eco1,max_delays_ns,4.47
pnc_eco1,period_ns,0.94118
pnc_eco1,power_mw,60.7668
pnc_eco1,setup_slack_ns,0.024751
pnc_eco1,synth_cells,50272
pnc_eco1,timed_endpoints,35131
pnc_eco1,wire_length_um,366878
pnc_eco2,bench_latency_extra_cycles,12
pnc_eco2,bench_samples_per_kcycle,925.22
pnc_eco2,cell_area_um2,7818.77
pnc_eco2,core_area_um2,56771
pnc_eco2,die_area_um2,58236
pnc_eco2,excepted_endpoints,3628
pnc_eco2,exceptions,16
pnc_eco2,hold_slack_ns,0.004757
pnc_eco2,max_delays_ns,4.47
pnc_eco2,period_ns,0.94118
pnc_eco2,power_mw,60.768
pnc_eco2,setup_slack_ns,0.024751
pnc_eco2,synth_cells,50177
pnc_eco2,timed_endpoints,35132
pnc_eco2,wire_length_um,367960
