# clk
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional and capture timing run with the scan chains closed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rvq_top.sdc]

# scan ports
# the chain ends carry no function while scan_en is 0, and keep a budget so that every port stays
# timed; the inputs feed the top's chain heads and keep half the period like the reset, and the
# outputs, which come from the partitions' last flops, keep what the channel leaves after the
# partitions' share (specification, Port budgets)
set_input_delay {*}$outside -max 357 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
