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
rvq_front.spare,bench_cycles_per_vector,2112
rvq_front.spare,bench_power_from_ns,7192
rvq_front.spare,bench_power_to_ns,19255
rvq_front.spare,cell_area_um2,1862.48
rvq_front.spare,core_area_um2,3822.06
rvq_front.spare,die_area_um2,3822.06
rvq_front.spare,excepted_endpoints,0
rvq_front.spare,exceptions,2
rvq_front.spare,hold_slack_ns,0.007223
rvq_front.spare,period_ns,0.714
rvq_front.spare,power_mw,16.0394
rvq_front.spare,setup_slack_ns,0.011613
rvq_front.spare,synth_cells,8801
rvq_front.spare,timed_endpoints,12150
rvq_front.spare,wire_length_um,61083.2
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
rvq_stage.spare,bench_cycles_per_vector,2112
rvq_stage.spare,bench_power_from_ns,7192
rvq_stage.spare,bench_power_to_ns,19255
rvq_stage.spare,cell_area_um2,4696.26
rvq_stage.spare,core_area_um2,11943.9
rvq_stage.spare,die_area_um2,11943.9
rvq_stage.spare,excepted_endpoints,0
rvq_stage.spare,exceptions,2
rvq_stage.spare,hold_slack_ns,0.006647
rvq_stage.spare,period_ns,0.714
rvq_stage.spare,power_mw,44.435
rvq_stage.spare,setup_slack_ns,0.011241
rvq_stage.spare,synth_cells,23889
rvq_stage.spare,timed_endpoints,28510
rvq_stage.spare,wire_length_um,179145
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
rvq_top.metal,bench_cycles_per_vector,2112
rvq_top.metal,bench_power_from_ns,7192
rvq_top.metal,bench_power_to_ns,19255
rvq_top.metal,cell_area_um2,3025.87
rvq_top.metal,core_area_um2,66244.1
rvq_top.metal,die_area_um2,66244.1
rvq_top.metal,excepted_endpoints,0
rvq_top.metal,exceptions,4
rvq_top.metal,hold_slack_ns,0.008205
rvq_top.metal,period_ns,0.714
rvq_top.metal,power_mw,199.033
rvq_top.metal,setup_slack_ns,0.034218
rvq_top.metal,synth_cells,9854
rvq_top.metal,timed_endpoints,22964
rvq_top.metal,wire_length_um,228753
rvq_top.spare,bench_cycles_per_vector,2112
rvq_top.spare,bench_power_from_ns,7192
rvq_top.spare,bench_power_to_ns,19255
rvq_top.spare,cell_area_um2,3025.87
rvq_top.spare,core_area_um2,66244.1
rvq_top.spare,die_area_um2,66244.1
rvq_top.spare,excepted_endpoints,0
rvq_top.spare,exceptions,4
rvq_top.spare,hold_slack_ns,0.008205
rvq_top.spare,period_ns,0.714
rvq_top.spare,power_mw,199.033
rvq_top.spare,setup_slack_ns,0.034218
rvq_top.spare,synth_cells,9937
rvq_top.spare,timed_endpoints,22956
rvq_top.spare,wire_length_um,228573
