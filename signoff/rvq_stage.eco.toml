include = "signoff/rvq_stage.common.toml"
design = "designs/rvq_stage.eco.json"

# the patched RTL, resynthesized with the base settings, and the ECO's routed database
[files]
synth = "build/eco/rvq_stage/synth.v"
def = "build/eco/rvq_stage/final.def"
gds = "build/eco/rvq_stage/final.gds"

[frozen]
start = "build/rvq_stage/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the ECO's own goals (specification, Release 1.3 ECO)
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
