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

# hold repair with the delay cells
# the platform's delay cells give several times a buffer's delay for its area, but are slow at SS; a
# port buffer sized to one drives its wire slowly, so the port buffers keep their cells meanwhile
proc repair_hold {} {
  set ports [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^(input|output)\d+$} [$inst getName]] ? $inst : [continue]} }]
  foreach inst $ports {
    $inst setDoNotTouch 1
  }
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(DONT_USE)
  foreach inst $ports {
    $inst setDoNotTouch 0
  }
}

# repair at both corners, as the clock and global route stages run it: design rules, setup in every
# context, hold, and legal places for the new cells
proc repair_all {} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_contexts
  repair_hold
  detailed_placement
  check_placement -verbose
}
