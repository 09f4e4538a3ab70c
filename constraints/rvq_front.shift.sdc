# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift timing runs with the scan chains open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rvq_front.sdc]

# scan ports
# each chain starts at a register of the top beside the partition, and ends at a unit port 5 ns outside
set_input_delay {*}$outside -max $crossing [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
