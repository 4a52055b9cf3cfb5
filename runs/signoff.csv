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
