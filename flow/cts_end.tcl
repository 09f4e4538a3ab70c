# end of the clock stage, shared by the level's own clock scripts
# port budgets after the tree
# the constraints place every port delay at the mean clock arrival of the registers, which is only
# known now, so they are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# repair at both corners
repair_all

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def

set stage cts
source flow/report.tcl
source flow/clock_report.tcl
