name,figure,value
cqm,bench_dequeue_mcells_per_s,11.71
cqm,bench_dequeue_to_read_cycles,5
cqm,bench_enqueue_event_cycles,5
cqm,bench_enqueue_mcells_per_s,11.71
cqm,cell_area_um2,458516
cqm,core_area_um2,4.86374e+06
cqm,die_area_um2,4.9812e+06
cqm,excepted_endpoints,8838
cqm,exceptions,10
cqm,hold_slack_ns,0.03203
cqm,max_delays_ns,12.195
cqm,period_ns,12.195
cqm,power_mw,82.943
cqm,setup_slack_ns,0.57953
cqm,synth_cells,26352
cqm,timed_endpoints,38025
cqm,wire_length_um,2.77378e+06
cqm_90mhz,bench_dequeue_mcells_per_s,12.86
cqm_90mhz,bench_dequeue_to_read_cycles,5
cqm_90mhz,bench_enqueue_event_cycles,5
cqm_90mhz,bench_enqueue_mcells_per_s,12.86
cqm_90mhz,cell_area_um2,456117
cqm_90mhz,core_area_um2,4.86374e+06
cqm_90mhz,die_area_um2,4.9812e+06
cqm_90mhz,excepted_endpoints,8874
cqm_90mhz,exceptions,10
cqm_90mhz,hold_slack_ns,0.095632
cqm_90mhz,max_delays_ns,11.111
cqm_90mhz,period_ns,11.111
cqm_90mhz,power_mw,90.7978
cqm_90mhz,setup_slack_ns,0.655467
cqm_90mhz,synth_cells,26135
cqm_90mhz,timed_endpoints,38133
cqm_90mhz,wire_length_um,2.60287e+06
cqm_eco1,bench_dequeue_mcells_per_s,11.71
cqm_eco1,bench_dequeue_to_read_cycles,5
cqm_eco1,bench_enqueue_event_cycles,5
cqm_eco1,bench_enqueue_mcells_per_s,11.71
cqm_eco1,cell_area_um2,458572
cqm_eco1,core_area_um2,4.86374e+06
cqm_eco1,die_area_um2,4.9812e+06
cqm_eco1,excepted_endpoints,8838
cqm_eco1,exceptions,10
cqm_eco1,hold_slack_ns,0.092878
cqm_eco1,max_delays_ns,12.195
cqm_eco1,period_ns,12.195
cqm_eco1,power_mw,82.9215
cqm_eco1,setup_slack_ns,0.579541
cqm_eco1,synth_cells,26339
cqm_eco1,timed_endpoints,38025
cqm_eco1,wire_length_um,2.77423e+06
cqm_eco2,bench_dequeue_mcells_per_s,12.86
cqm_eco2,bench_dequeue_to_read_cycles,5
cqm_eco2,bench_enqueue_event_cycles,5
cqm_eco2,bench_enqueue_mcells_per_s,12.86
cqm_eco2,cell_area_um2,456117
cqm_eco2,core_area_um2,4.86374e+06
cqm_eco2,die_area_um2,4.9812e+06
cqm_eco2,excepted_endpoints,8874
cqm_eco2,exceptions,10
cqm_eco2,hold_slack_ns,0.095632
cqm_eco2,max_delays_ns,11.111
cqm_eco2,period_ns,11.111
cqm_eco2,power_mw,90.799
cqm_eco2,setup_slack_ns,0.448398
cqm_eco2,synth_cells,25869
cqm_eco2,timed_endpoints,38133
cqm_eco2,wire_length_um,2.6038e+06
