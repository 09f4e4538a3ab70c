include = "signoff/rvq_top.common.toml"
design = "designs/rvq_top.eco.json"

# the delivered top is laid out again with the trunk clock and its spare groups on the spare partitions' views
# (specification, Clock structure of release 1.4, Spare cells), from the patched copy's synthesis
[files]
synth = "build/eco/rvq_top/synth.v"
def = "build/eco/rvq_top/final.def"
gds = "build/eco/rvq_top/final.gds"

# chip integration sees the abstract of release 1.3.1's top: its ports, pins, pin order and outline; the
# start is that top, which the project's root builds in build/rvq_top from the same files
[frozen]
start = "build/rvq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
