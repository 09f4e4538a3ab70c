{
  "top": "rvq_top",
  "files": [
    "build/metal/rtl/rvq_broadcast.sv",
    "build/metal/rtl/rvq_clock_gate.sv",
    "build/metal/rtl/rvq_front.sv",
    "build/metal/rtl/rvq_front_convert.sv",
    "build/metal/rtl/rvq_front_divider.sv",
    "build/metal/rtl/rvq_front_input.sv",
    "build/metal/rtl/rvq_front_issue.sv",
    "build/metal/rtl/rvq_front_quantize.sv",
    "build/metal/rtl/rvq_front_scale.sv",
    "build/metal/rtl/rvq_front_transform.sv",
    "build/metal/rtl/rvq_ingress.sv",
    "build/metal/rtl/rvq_packer.sv",
    "build/metal/rtl/rvq_reset_pipe.sv",
    "build/metal/rtl/rvq_sram_1p_256x64.sv",
    "build/metal/rtl/rvq_sram_2p_128x64.sv",
    "build/metal/rtl/rvq_stage.sv",
    "build/metal/rtl/rvq_stage_codebook.sv",
    "build/metal/rtl/rvq_stage_handoff.sv",
    "build/metal/rtl/rvq_stage_lane.sv",
    "build/metal/rtl/rvq_stage_lanes.sv",
    "build/metal/rtl/rvq_stage_list.sv",
    "build/metal/rtl/rvq_stage_merge.sv",
    "build/metal/rtl/rvq_stage_presort.sv",
    "build/metal/rtl/rvq_stage_sequencer.sv",
    "build/metal/rtl/rvq_stage_sort.sv",
    "build/metal/rtl/rvq_top.sv",
    "build/metal/rtl/rvq_top_relay.sv"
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
      "build/metal/tb/rvq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/metal/tests/cases",
      "+test=kv_swap +cases=build/metal/tests/cases",
      "+test=gap_boundary +cases=build/metal/tests/cases",
      "+test=config_in_vector +cases=build/metal/tests/cases",
      "+test=codebook_load +cases=build/metal/tests/cases",
      "+test=ties +cases=build/metal/tests/cases",
      "+test=backpressure +cases=build/metal/tests/cases",
      "+test=malformed +cases=build/metal/tests/cases",
      "+test=reset_traffic +cases=build/metal/tests/cases",
      "+test=reset_state +cases=build/metal/tests/cases",
      "+test=mixed +cases=build/metal/tests/cases",
      "+test=result_set +cases=build/metal/tests/cases"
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
