# clk
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional and capture timing run with the scan chains closed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rvq_stage.sdc]

# scan ports
# the chain ends come straight from the unit's scan ports over the top's wires, ahead of the mean
# clock; they count from the unit's mean clock, so their margin is wider (specification, Port budgets)
set_input_delay {*}$outside -max $crossing [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -35 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $crossing [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
