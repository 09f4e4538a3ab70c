include = "signoff/rvq_top.common.toml"
design = "designs/rvq_top.metal.json"

# release 1.5's top with spare cells of its own rewired in the layers below M5 (specification, Result
# set ECO); the patched copy's synthesis is only what equivalence compares with
[files]
synth = "build/metal/rvq_top/synth.v"
def = "build/metal/rvq_top/final.def"
gds = "build/metal/rvq_top/final.gds"

# a metal-only change: every cell and its place, and the wires and vias of M5 to M9, as release 1.5's top
[frozen]
start = "build/eco/rvq_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the rewired nets with the tie nets of the two groups used
[[goal]]
figure = "nets_rerouted"
max = 21

[[macro]]
name = "rvq_stage"
lef = "build/eco/rvq_stage/views/rvq_stage.lef"
gds = "build/eco/rvq_stage/final.gds"
lib = { slow = "build/eco/rvq_stage/views/rvq_stage_slow.lib", typical = "build/eco/rvq_stage/views/rvq_stage_typical.lib", fast = "build/eco/rvq_stage/views/rvq_stage_fast.lib" }
report = "build/signoff/rvq_stage.spare/report.json"

[[macro]]
name = "rvq_front"
lef = "build/eco/rvq_front/views/rvq_front.lef"
gds = "build/eco/rvq_front/final.gds"
lib = { slow = "build/eco/rvq_front/views/rvq_front_slow.lib", typical = "build/eco/rvq_front/views/rvq_front_typical.lib", fast = "build/eco/rvq_front/views/rvq_front_fast.lib" }
report = "build/signoff/rvq_front.spare/report.json"
