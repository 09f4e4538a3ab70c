include = "signoff/rvq_front.common.toml"
design = "designs/rvq_front.json"

[files]
synth = "build/rvq_front/synth.v"
def = "build/rvq_front/final.def"
gds = "build/rvq_front/final.gds"
