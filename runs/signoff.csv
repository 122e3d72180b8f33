name,figure,value
clu_part,bench_event_interval_cycles,604.2
clu_part,bench_idle_end_ns,56071
clu_part,bench_idle_start_ns,2743
clu_part,bench_sustained_end_ns,297094
clu_part,bench_sustained_start_ns,273929
clu_part,bench_virus_end_ns,1.5905e+06
clu_part,bench_virus_start_ns,1.56634e+06
clu_part,cell_area_um2,957519
clu_part,core_area_um2,1.66141e+06
clu_part,die_area_um2,1.89884e+06
clu_part,excepted_endpoints,2436
clu_part,exceptions,8
clu_part,hold_slack_ns,0.062555
clu_part,max_delays_ns,46.666
clu_part,period_ns,6.666
clu_part,power_mw,31.5839
clu_part,setup_slack_ns,0.161488
clu_part,synth_cells,47237
clu_part,timed_endpoints,50763
clu_part,wire_length_um,4.87991e+06
clu_top,bench_event_interval_cycles,604.2
clu_top,bench_idle_end_ns,56071
clu_top,bench_idle_start_ns,2743
clu_top,bench_sustained_end_ns,297094
clu_top,bench_sustained_start_ns,273929
clu_top,bench_virus_end_ns,1.5905e+06
clu_top,bench_virus_start_ns,1.56634e+06
clu_top,cell_area_um2,680485
clu_top,core_area_um2,1.46653e+06
clu_top,die_area_um2,9.35972e+06
clu_top,excepted_endpoints,420
clu_top,exceptions,23
clu_top,hold_slack_ns,0.059037
clu_top,max_delays_ns,46.666
clu_top,period_ns,6.666
clu_top,power_mw,164.84
clu_top,setup_slack_ns,0.119224
clu_top,synth_cells,29412
clu_top,timed_endpoints,52093
clu_top,wire_length_um,3.24392e+06
