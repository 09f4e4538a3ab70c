include = "signoff/rvq_front.common.toml"
design = "designs/rvq_front.eco.json"

# the patched RTL, resynthesized with the base settings, and the ECO's routed database
[files]
synth = "build/eco/rvq_front/synth.v"
def = "build/eco/rvq_front/final.def"
gds = "build/eco/rvq_front/final.gds"

[frozen]
start = "build/rvq_front/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the ECO's own goals (specification, Release 1.3 ECO)
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14
