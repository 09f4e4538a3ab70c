name,figure,value
rvq_front,bench_cycles_per_vector,2112
rvq_front,bench_power_from_ns,7192
rvq_front,bench_power_to_ns,19255
rvq_front,cell_area_um2,1843.55
rvq_front,core_area_um2,3822.06
rvq_front,die_area_um2,3822.06
rvq_front,excepted_endpoints,0
rvq_front,exceptions,2
rvq_front,hold_slack_ns,0.007223
rvq_front,period_ns,0.714
rvq_front,power_mw,16.0389
rvq_front,setup_slack_ns,0.011618
rvq_front,synth_cells,8756
rvq_front,timed_endpoints,12152
rvq_front,wire_length_um,60834.7
rvq_stage,bench_cycles_per_vector,2112
rvq_stage,bench_power_from_ns,7192
rvq_stage,bench_power_to_ns,19255
rvq_stage,cell_area_um2,4648.73
rvq_stage,core_area_um2,11943.9
rvq_stage,die_area_um2,11943.9
rvq_stage,excepted_endpoints,0
rvq_stage,exceptions,2
rvq_stage,hold_slack_ns,0.006646
rvq_stage,period_ns,0.714
rvq_stage,power_mw,44.4323
rvq_stage,setup_slack_ns,0.011241
rvq_stage,synth_cells,23880
rvq_stage,timed_endpoints,28518
rvq_stage,wire_length_um,178488
rvq_top,bench_cycles_per_vector,2112
rvq_top,bench_power_from_ns,7192
rvq_top,bench_power_to_ns,19255
rvq_top,cell_area_um2,3052.29
rvq_top,core_area_um2,66244.1
rvq_top,die_area_um2,66244.1
rvq_top,excepted_endpoints,0
rvq_top,exceptions,4
rvq_top,hold_slack_ns,0.009809
rvq_top,period_ns,0.714
rvq_top,power_mw,197.603
rvq_top,setup_slack_ns,0.022418
rvq_top,synth_cells,9928
rvq_top,timed_endpoints,22956
rvq_top,wire_length_um,233106
