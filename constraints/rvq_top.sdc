source /opt/signoff/sdc.tcl

# electrical environment
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {s_axis_tready scan_out[*]}]
set_load 20 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# front end constants
# the front end ties beam 0's error and path and all of beams 1 to 3, as the handoff bus defines them,
# so these pins of u_front have no arc; holding their values keeps stage 1's inputs behind them timed as constant
set tied_low {}
set tied_high {}
for {set bit 64} {$bit < 464} {incr bit} {
  set field [expr {$bit % 116}]
  if {$bit >= 116 && $field >= 64 && $field < 84} {
    lappend tied_high "u_front/out_beams\[$bit\]"
  } elseif {$bit >= 116 || $field >= 64} {
    lappend tied_low "u_front/out_beams\[$bit\]"
  }
}
# beam 0 error and path, and beams 1 to 3 residual and path, are 0
set_case_analysis 0 [get_pins $tied_low]
# the error of beams 1 to 3 is all ones, the invalid mark
set_case_analysis 1 [get_pins $tied_high]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ports count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# input stream from the KV writer
set_input_delay {*}$outside -max 300 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 300 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream to the HBM write queue
set_output_delay {*}$outside -max 360 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max 360 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# reset
set_input_delay {*}$outside -max 357 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
