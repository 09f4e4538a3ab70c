# a timed stage's session at SS and FF: the caller names the database of the stage before it
# (stage_input) and whether its clock is built (clock_built)
set build $::env(BUILD_DIR)

set corners {slow fast}
source flow/corners.tcl
read_db $build/$stage_input.odb
if {$clock_built} {
  set ::clock_tree_built 1
}
source flow/timing.tcl
source flow/contexts.tcl
