include = "signoff/rvq_stage.common.toml"
design = "designs/rvq_stage.json"

[files]
synth = "build/rvq_stage/synth.v"
def = "build/rvq_stage/final.def"
gds = "build/rvq_stage/final.gds"
