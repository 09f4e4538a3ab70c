{
  "top": "rvq_top",
  "files": [
    "build/eco/rtl/rvq_broadcast.sv",
    "build/eco/rtl/rvq_clock_gate.sv",
    "build/eco/rtl/rvq_front.sv",
    "build/eco/rtl/rvq_front_convert.sv",
    "build/eco/rtl/rvq_front_divider.sv",
    "build/eco/rtl/rvq_front_input.sv",
    "build/eco/rtl/rvq_front_issue.sv",
    "build/eco/rtl/rvq_front_quantize.sv",
    "build/eco/rtl/rvq_front_scale.sv",
    "build/eco/rtl/rvq_front_transform.sv",
    "build/eco/rtl/rvq_ingress.sv",
    "build/eco/rtl/rvq_packer.sv",
    "build/eco/rtl/rvq_reset_pipe.sv",
    "build/eco/rtl/rvq_sram_1p_256x64.sv",
    "build/eco/rtl/rvq_sram_2p_128x64.sv",
    "build/eco/rtl/rvq_stage.sv",
    "build/eco/rtl/rvq_stage_codebook.sv",
    "build/eco/rtl/rvq_stage_handoff.sv",
    "build/eco/rtl/rvq_stage_lane.sv",
    "build/eco/rtl/rvq_stage_lanes.sv",
    "build/eco/rtl/rvq_stage_list.sv",
    "build/eco/rtl/rvq_stage_merge.sv",
    "build/eco/rtl/rvq_stage_presort.sv",
    "build/eco/rtl/rvq_stage_sequencer.sv",
    "build/eco/rtl/rvq_stage_sort.sv",
    "build/eco/rtl/rvq_top.sv",
    "build/eco/rtl/rvq_top_relay.sv"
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
      "build/eco/tb/rvq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/tests/cases"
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
      "+test=mixed",
      "+test=scan_hold +cases=build/eco/tests/cases"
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
