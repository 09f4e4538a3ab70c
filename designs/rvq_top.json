{
  "top": "rvq_top",
  "files": [
    "rtl/rvq_broadcast.sv",
    "rtl/rvq_clock_gate.sv",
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
    "rtl/rvq_sram_1p_256x64.sv",
    "rtl/rvq_sram_2p_128x64.sv",
    "rtl/rvq_stage.sv",
    "rtl/rvq_stage_codebook.sv",
    "rtl/rvq_stage_handoff.sv",
    "rtl/rvq_stage_lane.sv",
    "rtl/rvq_stage_lanes.sv",
    "rtl/rvq_stage_list.sv",
    "rtl/rvq_stage_merge.sv",
    "rtl/rvq_stage_presort.sv",
    "rtl/rvq_stage_sequencer.sv",
    "rtl/rvq_stage_sort.sv",
    "rtl/rvq_top.sv",
    "rtl/rvq_top_relay.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rvq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rvq_stage",
    "rvq_front"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rvq_top.mk",
    "sdc": [
      "constraints/rvq_top.func.sdc",
      "constraints/rvq_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 2112
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
