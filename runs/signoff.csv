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
