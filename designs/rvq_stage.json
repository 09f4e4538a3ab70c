{
  "top": "rvq_stage",
  "files": [
    "rtl/rvq_clock_gate.sv",
    "rtl/rvq_sram_1p_256x64.sv",
    "rtl/rvq_stage.sv",
    "rtl/rvq_stage_codebook.sv",
    "rtl/rvq_stage_handoff.sv",
    "rtl/rvq_stage_lane.sv",
    "rtl/rvq_stage_lanes.sv",
    "rtl/rvq_stage_list.sv",
    "rtl/rvq_stage_merge.sv",
    "rtl/rvq_stage_presort.sv",
    "rtl/rvq_stage_sequencer.sv",
    "rtl/rvq_stage_sort.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rvq_tb",
    "files": [
      "rtl/rvq_broadcast.sv",
      "rtl/rvq_front.sv",
      "rtl/rvq_front_convert.sv",
      "rtl/rvq_front_divider.sv",
      "rtl/rvq_front_input.sv",
      "rtl/rvq_front_issue.sv",
      "rtl/rvq_front_quantize.sv",
      "rtl/rvq_front_scale.sv",
      "rtl/rvq_front_transform.sv",
      "rtl/rvq_ingress.sv",
      "rtl/rvq_packer.sv",
      "rtl/rvq_reset_pipe.sv",
      "rtl/rvq_sram_2p_128x64.sv",
      "rtl/rvq_top.sv",
      "rtl/rvq_top_relay.sv",
      "tb/rvq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=kv_swap",
      "+test=gap_boundary",
      "+test=config_in_vector",
      "+test=codebook_load",
      "+test=ties",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset_traffic",
      "+test=reset_state",
      "+test=mixed"
    ],
    "instance": "dut.u_stage1"
  },
  "spec": "doc/specification.rst",
  "model": "model/rvq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rvq_stage.mk",
    "sdc": [
      "constraints/rvq_stage.func.sdc",
      "constraints/rvq_stage.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
