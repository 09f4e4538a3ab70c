// The flops of the flat netlist keep the names of the RTL registers and give their values
// inverted on QN. The front end's load is read at the D pin of its read register.
bind rvq_tb rvq_handoff_checks u_handoff_checks (
  .clk(clk),
  .sender_reset_n({
    !dut.u_stage4.\reset_n$_DFF_P_ .QN,
    !dut.u_stage3.\reset_n$_DFF_P_ .QN,
    !dut.u_stage2.\reset_n$_DFF_P_ .QN,
    !dut.u_stage1.\reset_n$_DFF_P_ .QN,
    !dut.u_front.\reset_n$_DFF_P_ .QN
  }),
  .receiver_reset_n({
    !dut.\u_packer.reset_n$_DFF_P_ .QN,
    !dut.u_stage4.\reset_n$_DFF_P_ .QN,
    !dut.u_stage3.\reset_n$_DFF_P_ .QN,
    !dut.u_stage2.\reset_n$_DFF_P_ .QN,
    !dut.u_stage1.\reset_n$_DFF_P_ .QN
  }),
  .list_load({
    !dut.u_stage4.\u_sequencer.valid[9]$_DFF_P_ .QN && !dut.u_stage4.\u_sequencer.last[9]$_DFF_P_ .QN,
    !dut.u_stage3.\u_sequencer.valid[9]$_DFF_P_ .QN && !dut.u_stage3.\u_sequencer.last[9]$_DFF_P_ .QN,
    !dut.u_stage2.\u_sequencer.valid[9]$_DFF_P_ .QN && !dut.u_stage2.\u_sequencer.last[9]$_DFF_P_ .QN,
    !dut.u_stage1.\u_sequencer.valid[9]$_DFF_P_ .QN && !dut.u_stage1.\u_sequencer.last[9]$_DFF_P_ .QN,
    dut.u_front.\u_issue.read_enable$_DFF_P_ .D
  }),
  .difference_load({
    !dut.\u_packer.valid_seen$_DFF_P_ .QN,
    !dut.u_stage4.\u_sequencer.valid[3]$_DFF_P_ .QN && !dut.u_stage4.\u_sequencer.first[3]$_DFF_P_ .QN,
    !dut.u_stage3.\u_sequencer.valid[3]$_DFF_P_ .QN && !dut.u_stage3.\u_sequencer.first[3]$_DFF_P_ .QN,
    !dut.u_stage2.\u_sequencer.valid[3]$_DFF_P_ .QN && !dut.u_stage2.\u_sequencer.first[3]$_DFF_P_ .QN,
    !dut.u_stage1.\u_sequencer.valid[3]$_DFF_P_ .QN && !dut.u_stage1.\u_sequencer.first[3]$_DFF_P_ .QN
  })
);
