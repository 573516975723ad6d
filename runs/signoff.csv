name,figure,value
fit_partition,bench_latency_cycles,90
fit_partition,cell_area_um2,1.06898e+06
fit_partition,core_area_um2,3.00946e+06
fit_partition,die_area_um2,3.03029e+06
fit_partition,excepted_endpoints,0
fit_partition,exceptions,2
fit_partition,hold_slack_ns,0.066277
fit_partition,period_ns,8.3166
fit_partition,power_mw,56.5071
fit_partition,setup_slack_ns,0.197646
fit_partition,synth_cells,54401
fit_partition,timed_endpoints,54582
fit_partition,wire_length_um,5.47605e+06
gafftopsail,bench_cycles_per_candidate,5.937
gafftopsail,bench_idle_from_ns,117235
gafftopsail,bench_idle_to_ns,118066
gafftopsail,bench_lanes,4
gafftopsail,bench_steady_from_ns,121073
gafftopsail,bench_steady_to_ns,132873
gafftopsail,cell_area_um2,487299
gafftopsail,core_area_um2,1.5312e+07
gafftopsail,die_area_um2,1.54856e+07
gafftopsail,excepted_endpoints,2514
gafftopsail,exceptions,12
gafftopsail,hold_slack_ns,0.087645
gafftopsail,lane_cycles_per_candidate,23.748
gafftopsail,max_delays_ns,48.3166
gafftopsail,period_ns,8.3166
gafftopsail,power_mw,249.823
gafftopsail,setup_slack_ns,0.386322
gafftopsail,synth_cells,14380
gafftopsail,timed_endpoints,34126
gafftopsail,wire_length_um,3.4654e+06
