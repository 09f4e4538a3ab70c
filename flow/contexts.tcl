# setup repair in each slot context
# a context adds the constants that a neighbour drives into one slot of the level, so repair meets
# setup there too; the level's own constraints are read again afterwards
proc repair_contexts {} {
  foreach context $::env(REPAIR_CONTEXTS) {
    source $context
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    unset_case_analysis [all_inputs]
    read_sdc $::env(SDC_FUNC)
  }
}
