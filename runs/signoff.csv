name,figure,value
rvq_front,cell_area_um2,1935.03
rvq_front,core_area_um2,3822.06
rvq_front,die_area_um2,3822.06
rvq_front,hold_slack_ns,0.00764
rvq_front,period_ns,0.714
rvq_front,power_mw,15.9509
rvq_front,setup_slack_ns,0.021591
rvq_front,wire_length_um,62093.2
