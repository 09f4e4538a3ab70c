set build $::env(BUILD_DIR)

set corners {slow fast}
source flow/corners.tcl
read_db $build/3_2_place.odb
source flow/timing.tcl
source flow/contexts.tcl

# clock wires
# the tree runs on M5 and above, so it is estimated with M5's values rather than the platform's mean
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# partition clock pins
if {[info exists ::env(PARTITION_CLOCK_DRIVER)] && $::env(PARTITION_CLOCK_DRIVER) ne ""} {
  source flow/clock_partitions.tcl
}

# tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_INSERTION)] && $::env(CLOCK_INSERTION) ne ""} {
  set ::clock_tree_built 1
  source flow/clock_insertion.tcl
}

# port budgets after the tree
# the constraints place every port delay at the mean clock arrival of the registers, which is only
# known now, so they are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_contexts
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def

set stage cts
source flow/report.tcl
source flow/clock_report.tcl
