source /opt/signoff/sdc.tcl

# electrical environment
# timing views for the top are written with ideal drivers, so that the top counts each drive once
if {![info exists ::ideal_drivers] || !$::ideal_drivers} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory has a typical view only, so its delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# crossings
# a crossing gives 40% of the functional period to each partition and 20% to the channel, and shift
# mode keeps the same budgets; a group whose arrivals, with 14 ps of margin, fall outside that share
# has a figure of its own, and so does one that a register drives straight over the channel and that
# arrives well after zero (specification, Port budgets)
set outside [at_mean_arrival clk]
set crossing [expr {0.6 * 714.0}]

# vector beats from the ingress
set_input_delay {*}$outside -max $crossing [get_ports {vec_data[*] vec_kv vec_set vec_last vec_valid}]
set_input_delay {*}$outside -min 0 [get_ports {vec_data[*] vec_kv vec_set vec_last vec_valid}]
set_output_delay {*}$outside -max $crossing [get_ports vec_ready]
set_output_delay {*}$outside -min 0 [get_ports vec_ready]

# issue credit from the packer
# the credit relay's last hop stands beside the pin, so the credit arrives well after zero
set_input_delay {*}$outside -max $crossing [get_ports issue_credit]
set_input_delay {*}$outside -min 7 [get_ports issue_credit]
set_output_delay {*}$outside -max $crossing [get_ports issue_taken]
set_output_delay {*}$outside -min 0 [get_ports issue_taken]

# reset pipeline
set_input_delay {*}$outside -max $crossing [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# handoff to the first stage
set_output_delay {*}$outside -max $crossing [get_ports {out_*}]
set_output_delay {*}$outside -min 0 [get_ports {out_*}]
