bind rvq_tb rvq_handoff_checks u_handoff_checks (
  .clk(clk),
  .sender_reset_n({
    dut.u_stage4.reset_n,
    dut.u_stage3.reset_n,
    dut.u_stage2.reset_n,
    dut.u_stage1.reset_n,
    dut.u_front.reset_n
  }),
  .receiver_reset_n({
    dut.u_packer.reset_n,
    dut.u_stage4.reset_n,
    dut.u_stage3.reset_n,
    dut.u_stage2.reset_n,
    dut.u_stage1.reset_n
  }),
  // the merge of a stage's last read, and the front end's read of the subvector from SRAM 1
  .list_load({
    dut.u_stage4.u_list.merge_load && dut.u_stage4.u_sequencer.last[9],
    dut.u_stage3.u_list.merge_load && dut.u_stage3.u_sequencer.last[9],
    dut.u_stage2.u_list.merge_load && dut.u_stage2.u_sequencer.last[9],
    dut.u_stage1.u_list.merge_load && dut.u_stage1.u_sequencer.last[9],
    dut.u_front.u_issue.reset_n && dut.u_front.u_issue.active && dut.u_front.u_issue.phase == 8'd0
  }),
  // the lanes' difference registers take read 0, and the packer's entry register takes the path
  .difference_load({
    dut.u_packer.valid_seen,
    dut.u_stage4.u_lanes.g_lane[0].u_lane.difference_load && dut.u_stage4.u_sequencer.first[3],
    dut.u_stage3.u_lanes.g_lane[0].u_lane.difference_load && dut.u_stage3.u_sequencer.first[3],
    dut.u_stage2.u_lanes.g_lane[0].u_lane.difference_load && dut.u_stage2.u_sequencer.first[3],
    dut.u_stage1.u_lanes.g_lane[0].u_lane.difference_load && dut.u_stage1.u_sequencer.first[3]
  })
);
