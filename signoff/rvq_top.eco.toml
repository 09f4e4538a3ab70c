include = "signoff/rvq_top.common.toml"
design = "designs/rvq_top.eco.json"

# the top's own database is the base's, assembled again with the partitions' ECO views
[files]
synth = "build/eco/rvq_top/synth.v"
def = "build/eco/rvq_top/final.def"
gds = "build/eco/rvq_top/final.gds"

# no [frozen] table and no ECO goals here: the ECO changes only the partitions, and the top's database
# is reused as release 1.2 built it, so there is no change at this level to judge against a start
# (specification, Release 1.3 ECO); make eco-top-unchanged shows it equal to release 1.2's

[[macro]]
name = "rvq_stage"
lef = "build/eco/rvq_stage/views/rvq_stage.lef"
gds = "build/eco/rvq_stage/final.gds"
lib = { slow = "build/eco/rvq_stage/views/rvq_stage_slow.lib", typical = "build/eco/rvq_stage/views/rvq_stage_typical.lib", fast = "build/eco/rvq_stage/views/rvq_stage_fast.lib" }
report = "build/signoff/rvq_stage.eco/report.json"

[[macro]]
name = "rvq_front"
lef = "build/eco/rvq_front/views/rvq_front.lef"
gds = "build/eco/rvq_front/final.gds"
lib = { slow = "build/eco/rvq_front/views/rvq_front_slow.lib", typical = "build/eco/rvq_front/views/rvq_front_typical.lib", fast = "build/eco/rvq_front/views/rvq_front_fast.lib" }
report = "build/signoff/rvq_front.eco/report.json"
