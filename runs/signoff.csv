name,figure,value
bevp,bench_cycles,23182
bevp,bench_warm_samples_per_cycle,1
bevp,bench_warm_window_end_ns,21553.2
bevp,bench_warm_window_start_ns,7068.7
bevp,cell_area_um2,14403.9
bevp,core_area_um2,44426.5
bevp,die_area_um2,45360.4
bevp,excepted_endpoints,16
bevp,exceptions,4
bevp,hold_slack_ns,0.002982
bevp,max_delays_ns,0.943
bevp,period_ns,0.943
bevp,power_mw,95.9457
bevp,setup_slack_ns,0.008465
bevp,synth_cells,99583
bevp,timed_endpoints,42656
bevp,wire_length_um,599481
