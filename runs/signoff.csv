name,figure,value
pnc,bench_latency_extra_cycles,12
pnc,bench_samples_per_kcycle,925.22
pnc,cell_area_um2,7824.79
pnc,core_area_um2,56771
pnc,die_area_um2,58236
pnc,excepted_endpoints,3620
pnc,exceptions,16
pnc,hold_slack_ns,0.005891
pnc,max_delays_ns,4.47
pnc,period_ns,0.94118
pnc,power_mw,60.8577
pnc,setup_slack_ns,0.021084
pnc,synth_cells,50074
pnc,timed_endpoints,35115
pnc,wire_length_um,365090
pnc_eco1,bench_latency_extra_cycles,12
pnc_eco1,bench_samples_per_kcycle,925.22
pnc_eco1,cell_area_um2,7824.79
pnc_eco1,core_area_um2,56771
pnc_eco1,die_area_um2,58236
pnc_eco1,excepted_endpoints,3620
pnc_eco1,exceptions,16
pnc_eco1,hold_slack_ns,0.005896
pnc_eco1,max_delays_ns,4.47
pnc_eco1,period_ns,0.94118
pnc_eco1,power_mw,60.852
pnc_eco1,setup_slack_ns,0.021084
pnc_eco1,synth_cells,50292
pnc_eco1,timed_endpoints,35115
pnc_eco1,wire_length_um,365925
pnc_eco2,bench_latency_extra_cycles,12
pnc_eco2,bench_samples_per_kcycle,925.22
pnc_eco2,cell_area_um2,7824.79
pnc_eco2,core_area_um2,56771
pnc_eco2,die_area_um2,58236
pnc_eco2,excepted_endpoints,3622
pnc_eco2,exceptions,16
pnc_eco2,hold_slack_ns,0.005984
pnc_eco2,max_delays_ns,4.47
pnc_eco2,period_ns,0.94118
pnc_eco2,power_mw,60.8531
pnc_eco2,setup_slack_ns,0.021084
pnc_eco2,synth_cells,50197
pnc_eco2,timed_endpoints,35116
pnc_eco2,wire_length_um,366845
