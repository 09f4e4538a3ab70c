# parasitics of a routed layout as sign-off extracts them, from inside a layout session: the layout is
# written as DEF and extracted by flow/eco_parasitics.tcl in OpenROAD (OPENROAD_EXE), as sign-off reads
# the DEF afresh; the layout tool's own extraction differs from it net by net (run record "Release 1.3
# ECO", Correlation, and run record "Release 1.4 clock"). The caller names the DEF and the SPEF.
proc signoff_parasitics {def spef log} {
  set ::env(ECO_DEF) $def
  set ::env(ECO_SPEF) $spef
  file delete $spef
  if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -no_splash -exit flow/eco_parasitics.tcl \
      > $log 2>@1} failure] || ![file isfile $spef]} {
    error "sign-off extraction of $def failed, log $log: $failure"
  }
}
