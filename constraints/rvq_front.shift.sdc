# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift timing runs with the scan chains open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rvq_front.sdc]

# scan ports
# the chain ends come straight from the unit's scan ports, 5 ns outside, over the top's wires;
# they count from the unit's mean clock, so their margin is wider (specification, Port budgets)
set_input_delay {*}$outside -max 5101 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -18 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
