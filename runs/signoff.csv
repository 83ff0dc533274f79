name,figure,value
chuxiong_cfr,bench_a_latency_cycles,300
chuxiong_cfr,bench_a_msps,72
chuxiong_cfr,bench_b_latency_cycles,300
chuxiong_cfr,bench_b_msps,48
chuxiong_cfr,bench_cycles,28499
chuxiong_cfr,bench_steady_start_ns,76359.7
chuxiong_cfr,cell_area_um2,985764
chuxiong_cfr,core_area_um2,2.01884e+06
chuxiong_cfr,die_area_um2,2.059e+06
chuxiong_cfr,excepted_endpoints,929
chuxiong_cfr,exceptions,14
chuxiong_cfr,hold_slack_ns,0.062131
chuxiong_cfr,latency_mismatch_cycles,0
chuxiong_cfr,max_delays_ns,6.944
chuxiong_cfr,period_ns,6.944
chuxiong_cfr,power_mw,30.6988
chuxiong_cfr,setup_slack_ns,0.095658
chuxiong_cfr,synth_cells,50173
chuxiong_cfr,timed_endpoints,27763
chuxiong_cfr,wire_length_um,2.55751e+06
