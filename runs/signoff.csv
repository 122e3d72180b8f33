name,figure,value
clu_part,bench_event_interval_cycles,601.7
clu_part,bench_idle_end_ns,56071
clu_part,bench_idle_start_ns,2743
clu_part,bench_sustained_end_ns,297034
clu_part,bench_sustained_start_ns,273909
clu_part,bench_virus_end_ns,301520
clu_part,bench_virus_start_ns,277456
clu_part,cell_area_um2,953318
clu_part,core_area_um2,1.67831e+06
clu_part,die_area_um2,1.90451e+06
clu_part,excepted_endpoints,2436
clu_part,exceptions,8
clu_part,hold_slack_ns,0.068612
clu_part,max_delays_ns,46.666
clu_part,period_ns,6.666
clu_part,power_mw,33.1439
clu_part,setup_slack_ns,0.069005
clu_part,synth_cells,47662
clu_part,timed_endpoints,50610
clu_part,wire_length_um,5.02607e+06
clu_top,bench_event_interval_cycles,601.7
clu_top,bench_idle_end_ns,56071
clu_top,bench_idle_start_ns,2743
clu_top,bench_sustained_end_ns,297034
clu_top,bench_sustained_start_ns,273909
clu_top,bench_virus_end_ns,1.59048e+06
clu_top,bench_virus_start_ns,1.56641e+06
clu_top,cell_area_um2,681240
clu_top,core_area_um2,1.29128e+06
clu_top,die_area_um2,9.35164e+06
clu_top,excepted_endpoints,420
clu_top,exceptions,23
clu_top,hold_slack_ns,0.042118
clu_top,max_delays_ns,46.666
clu_top,period_ns,6.666
clu_top,power_mw,171.534
clu_top,setup_slack_ns,-0.001325
clu_top,synth_cells,29164
clu_top,timed_endpoints,51946
clu_top,wire_length_um,3.35458e+06
