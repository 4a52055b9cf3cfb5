name,figure,value
adour_pcx,bench_accepted_grequests_per_s,6.4
adour_pcx,bench_idle_latency_cycles,7
adour_pcx,bench_random_grequests_per_s,5.788
adour_pcx,cell_area_um2,11868.4
adour_pcx,core_area_um2,25971.8
adour_pcx,die_area_um2,27421.4
adour_pcx,excepted_endpoints,1924
adour_pcx,exceptions,20
adour_pcx,hold_slack_ns,0.004345
adour_pcx,max_delays_ns,1.5
adour_pcx,period_ns,1.25
adour_pcx,power_mw,112.858
adour_pcx,setup_slack_ns,0.029002
adour_pcx,synth_cells,77790
adour_pcx,timed_endpoints,94939
adour_pcx,wire_length_um,519754
adour_pcx-compact,bench_accepted_grequests_per_s,6.4
adour_pcx-compact,bench_idle_latency_cycles,7
adour_pcx-compact,bench_random_grequests_per_s,5.788
adour_pcx-compact,cell_area_um2,11831.9
adour_pcx-compact,core_area_um2,21148.7
adour_pcx-compact,die_area_um2,22458.6
adour_pcx-compact,excepted_endpoints,1924
adour_pcx-compact,exceptions,20
adour_pcx-compact,hold_slack_ns,0.005769
adour_pcx-compact,max_delays_ns,1.5
adour_pcx-compact,period_ns,1.25
adour_pcx-compact,power_mw,112.543
adour_pcx-compact,setup_slack_ns,0.024581
adour_pcx-compact,synth_cells,77790
adour_pcx-compact,timed_endpoints,94861
adour_pcx-compact,wire_length_um,490306
adour_pcx-eco1-base,bench_accepted_grequests_per_s,6.4
adour_pcx-eco1-base,bench_idle_latency_cycles,7
adour_pcx-eco1-base,bench_random_grequests_per_s,5.788
adour_pcx-eco1-base,cell_area_um2,11869.8
adour_pcx-eco1-base,core_area_um2,25971.8
adour_pcx-eco1-base,die_area_um2,27421.4
adour_pcx-eco1-base,excepted_endpoints,1924
adour_pcx-eco1-base,exceptions,20
adour_pcx-eco1-base,hold_slack_ns,0.004489
adour_pcx-eco1-base,max_delays_ns,1.5
adour_pcx-eco1-base,period_ns,1.25
adour_pcx-eco1-base,power_mw,112.859
adour_pcx-eco1-base,rerouted,47
adour_pcx-eco1-base,setup_slack_ns,0.028783
adour_pcx-eco1-base,synth_cells,77805
adour_pcx-eco1-base,timed_endpoints,94939
adour_pcx-eco1-base,wire_length_um,519943
adour_pcx-eco1-compact,bench_accepted_grequests_per_s,6.4
adour_pcx-eco1-compact,bench_idle_latency_cycles,7
adour_pcx-eco1-compact,bench_random_grequests_per_s,5.788
adour_pcx-eco1-compact,cell_area_um2,11833.4
adour_pcx-eco1-compact,core_area_um2,21148.7
adour_pcx-eco1-compact,die_area_um2,22458.6
adour_pcx-eco1-compact,excepted_endpoints,1924
adour_pcx-eco1-compact,exceptions,20
adour_pcx-eco1-compact,hold_slack_ns,0.005769
adour_pcx-eco1-compact,max_delays_ns,1.5
adour_pcx-eco1-compact,period_ns,1.25
adour_pcx-eco1-compact,power_mw,112.543
adour_pcx-eco1-compact,rerouted,47
adour_pcx-eco1-compact,setup_slack_ns,0.024233
adour_pcx-eco1-compact,synth_cells,77805
adour_pcx-eco1-compact,timed_endpoints,94861
adour_pcx-eco1-compact,wire_length_um,490493
adour_pcx-r14-base,bench_accepted_grequests_per_s,6.4
adour_pcx-r14-base,bench_idle_latency_cycles,7
adour_pcx-r14-base,bench_random_grequests_per_s,5.788
adour_pcx-r14-base,cell_area_um2,11884.3
adour_pcx-r14-base,core_area_um2,25971.8
adour_pcx-r14-base,die_area_um2,27421.4
adour_pcx-r14-base,excepted_endpoints,1936
adour_pcx-r14-base,exceptions,22
adour_pcx-r14-base,hold_slack_ns,0.005996
adour_pcx-r14-base,max_delays_ns,1.5
adour_pcx-r14-base,period_ns,1.25
adour_pcx-r14-base,power_mw,112.876
adour_pcx-r14-base,setup_slack_ns,0.027077
adour_pcx-r14-base,synth_cells,77954
adour_pcx-r14-base,timed_endpoints,94948
adour_pcx-r14-base,wire_length_um,515815
adour_pcx-r14-compact,bench_accepted_grequests_per_s,6.4
adour_pcx-r14-compact,bench_idle_latency_cycles,7
adour_pcx-r14-compact,bench_random_grequests_per_s,5.788
adour_pcx-r14-compact,cell_area_um2,11875.4
adour_pcx-r14-compact,core_area_um2,21148.7
adour_pcx-r14-compact,die_area_um2,22458.6
adour_pcx-r14-compact,excepted_endpoints,1936
adour_pcx-r14-compact,exceptions,22
adour_pcx-r14-compact,hold_slack_ns,0.005238
adour_pcx-r14-compact,max_delays_ns,1.5
adour_pcx-r14-compact,period_ns,1.25
adour_pcx-r14-compact,power_mw,112.74
adour_pcx-r14-compact,setup_slack_ns,0.020467
adour_pcx-r14-compact,synth_cells,77954
adour_pcx-r14-compact,timed_endpoints,94909
adour_pcx-r14-compact,wire_length_um,494035
