name,figure,value
dravite_vqe,bench_cycles_per_block,594
dravite_vqe,bench_idle_end_ns,20312
dravite_vqe,bench_idle_start_ns,316
dravite_vqe,bench_record_latency_cycles,14
dravite_vqe,bench_workload_end_ns,64943
dravite_vqe,bench_workload_start_ns,751
dravite_vqe,cell_area_um2,12413.2
dravite_vqe,core_area_um2,40157.3
dravite_vqe,die_area_um2,41943
dravite_vqe,excepted_endpoints,8
dravite_vqe,exceptions,10
dravite_vqe,hold_slack_ns,0.000953
dravite_vqe,max_delays_ns,2.7273
dravite_vqe,period_ns,0.9091
dravite_vqe,power_mw,80.1222
dravite_vqe,setup_slack_ns,0.0306
dravite_vqe,synth_cells,60448
dravite_vqe,timed_endpoints,61346
dravite_vqe,wire_length_um,586139
dravite_vqe_60p,bench_cycles_per_block,498
dravite_vqe_60p,bench_idle_end_ns,20312
dravite_vqe_60p,bench_idle_start_ns,316
dravite_vqe_60p,bench_record_latency_cycles,14
dravite_vqe_60p,bench_workload_end_ns,54472
dravite_vqe_60p,bench_workload_start_ns,664
dravite_vqe_60p,cell_area_um2,14126.8
dravite_vqe_60p,core_area_um2,40157.3
dravite_vqe_60p,die_area_um2,41943
dravite_vqe_60p,excepted_endpoints,8
dravite_vqe_60p,exceptions,10
dravite_vqe_60p,hold_slack_ns,0.002868
dravite_vqe_60p,max_delays_ns,2.7273
dravite_vqe_60p,period_ns,0.9091
dravite_vqe_60p,power_mw,88.0947
dravite_vqe_60p,setup_slack_ns,0.038424
dravite_vqe_60p,synth_cells,68363
dravite_vqe_60p,timed_endpoints,69164
dravite_vqe_60p,wire_length_um,668631
dravite_vqe_60p_r1,bench_cycles_per_block,498
dravite_vqe_60p_r1,bench_idle_end_ns,20312
dravite_vqe_60p_r1,bench_idle_start_ns,316
dravite_vqe_60p_r1,bench_record_latency_cycles,14
dravite_vqe_60p_r1,bench_workload_end_ns,54472
dravite_vqe_60p_r1,bench_workload_start_ns,664
dravite_vqe_60p_r1,cell_area_um2,14062.6
dravite_vqe_60p_r1,core_area_um2,40157.3
dravite_vqe_60p_r1,die_area_um2,41943
dravite_vqe_60p_r1,excepted_endpoints,8
dravite_vqe_60p_r1,exceptions,10
dravite_vqe_60p_r1,hold_slack_ns,0.003202
dravite_vqe_60p_r1,max_delays_ns,2.7273
dravite_vqe_60p_r1,period_ns,0.9091
dravite_vqe_60p_r1,power_mw,88.2875
dravite_vqe_60p_r1,setup_slack_ns,0.027629
dravite_vqe_60p_r1,synth_cells,68309
dravite_vqe_60p_r1,timed_endpoints,69162
dravite_vqe_60p_r1,wire_length_um,676919
dravite_vqe_r1,bench_cycles_per_block,594
dravite_vqe_r1,bench_idle_end_ns,20312
dravite_vqe_r1,bench_idle_start_ns,316
dravite_vqe_r1,bench_record_latency_cycles,14
dravite_vqe_r1,bench_workload_end_ns,64943
dravite_vqe_r1,bench_workload_start_ns,751
dravite_vqe_r1,cell_area_um2,12446.5
dravite_vqe_r1,core_area_um2,40157.3
dravite_vqe_r1,die_area_um2,41943
dravite_vqe_r1,excepted_endpoints,8
dravite_vqe_r1,exceptions,10
dravite_vqe_r1,hold_slack_ns,0.0014
dravite_vqe_r1,max_delays_ns,2.7273
dravite_vqe_r1,period_ns,0.9091
dravite_vqe_r1,power_mw,80.394
dravite_vqe_r1,setup_slack_ns,0.02959
dravite_vqe_r1,synth_cells,60176
dravite_vqe_r1,timed_endpoints,61344
dravite_vqe_r1,wire_length_um,604750
