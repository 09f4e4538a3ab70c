# constraints of a routed layout as sign-off resolves them, from inside a layout session
# OpenROAD (OPENROAD_EXE) reads the DEF, the SPEF and the mode's constraints and writes them again with the
# reference register of each port delay named (flow/eco_constraints.tcl), and the session reads that file
# in place of the mode's. The reference is the register nearest the mean clock arrival, and many lie within
# 0.05 ps of the mean, while the layout tool's arrivals differ from OpenROAD's by up to 0.06 ps. Left to
# itself, the layout tool chose a register whose late arrival at SS is 2.4 ps after that of sign-off's.
proc signoff_constraints {def spef mode corner sdc log} {
  set ::env(ECO_DEF) $def
  set ::env(ECO_SPEF) $spef
  set ::env(ECO_MODE) $mode
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_SDC) $sdc
  file delete $sdc
  if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -no_splash -exit flow/eco_constraints.tcl \
      > $log 2>@1} failure] || ![file isfile $sdc]} {
    error "sign-off constraints of $mode at $corner failed, log $log: $failure"
  }
  puts [exec grep {^reference registers:} $log]
  set ::env(SDC_[string toupper $mode]) $sdc
  return $sdc
}
