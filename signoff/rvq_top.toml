include = "signoff/rvq_top.common.toml"
design = "designs/rvq_top.json"

[files]
synth = "build/rvq_top/synth.v"
def = "build/rvq_top/final.def"
gds = "build/rvq_top/final.gds"

[[macro]]
name = "rvq_stage"
lef = "build/rvq_stage/views/rvq_stage.lef"
gds = "build/rvq_stage/final.gds"
lib = { slow = "build/rvq_stage/views/rvq_stage_slow.lib", typical = "build/rvq_stage/views/rvq_stage_typical.lib", fast = "build/rvq_stage/views/rvq_stage_fast.lib" }

[[macro]]
name = "rvq_front"
lef = "build/rvq_front/views/rvq_front.lef"
gds = "build/rvq_front/final.gds"
lib = { slow = "build/rvq_front/views/rvq_front_slow.lib", typical = "build/rvq_front/views/rvq_front_typical.lib", fast = "build/rvq_front/views/rvq_front_fast.lib" }
