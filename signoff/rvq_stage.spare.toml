include = "signoff/rvq_stage.common.toml"
design = "designs/rvq_stage.eco.json"

# the patched RTL, resynthesized with the base settings, and the release 1.3 ECO's layout with the spare
# groups of release 1.5 in its fill
[files]
synth = "build/eco/rvq_stage/synth.v"
def = "build/eco/rvq_stage/final.def"
gds = "build/eco/rvq_stage/final.gds"

# the start is the release 1.3 ECO's filled layout; the fill cells that the spares replace are not start
# cells to this check (specification, Spare cells)
[frozen]
start = "build/eco/rvq_stage/6_1_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare flops are new cells, which the clock tree table counts although their clock pins are tied and join no tree"

# the spares' own goals: 50 groups of 10 cells, nothing moved, the tie nets and a neighbour of each
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
