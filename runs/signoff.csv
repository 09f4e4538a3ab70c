name,figure,value
rvq_front,bench_cycles_per_vector,2112
rvq_front,bench_power_from_ns,7192
rvq_front,bench_power_to_ns,19255
rvq_front,cell_area_um2,1938.75
rvq_front,core_area_um2,3822.06
rvq_front,die_area_um2,3822.06
rvq_front,excepted_endpoints,0
rvq_front,exceptions,2
rvq_front,hold_slack_ns,0.007528
rvq_front,period_ns,0.714
rvq_front,power_mw,15.9676
rvq_front,setup_slack_ns,0.020397
rvq_front,synth_cells,8756
rvq_front,timed_endpoints,12152
rvq_front,wire_length_um,62303.2
rvq_stage,bench_cycles_per_vector,2112
rvq_stage,bench_power_from_ns,7192
rvq_stage,bench_power_to_ns,19255
rvq_stage,cell_area_um2,4878.5
rvq_stage,core_area_um2,11943.9
rvq_stage,die_area_um2,11943.9
rvq_stage,excepted_endpoints,0
rvq_stage,exceptions,2
rvq_stage,hold_slack_ns,0.003186
rvq_stage,period_ns,0.714
rvq_stage,power_mw,48.4902
rvq_stage,setup_slack_ns,0.001819
rvq_stage,synth_cells,23880
rvq_stage,timed_endpoints,28518
rvq_stage,wire_length_um,180646
rvq_top,bench_cycles_per_vector,2112
rvq_top,bench_power_from_ns,7192
rvq_top,bench_power_to_ns,19255
rvq_top,cell_area_um2,2983.56
rvq_top,core_area_um2,66244.1
rvq_top,die_area_um2,66244.1
rvq_top,excepted_endpoints,0
rvq_top,exceptions,4
rvq_top,hold_slack_ns,0.007904
rvq_top,period_ns,0.714
rvq_top,power_mw,213.549
rvq_top,setup_slack_ns,0.044037
rvq_top,synth_cells,9785
rvq_top,timed_endpoints,22668
rvq_top,wire_length_um,229717
