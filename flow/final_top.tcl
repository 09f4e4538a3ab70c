# the top's final stage: the base stage, then its parasitics again as sign-off extracts them, which
# replace the session's own in every corner's file, and its reports again on them with sign-off's timer
# settings, so that the flow's final figures are sign-off's (specification, Clock structure of release 1.4)
source flow/final.tcl
source flow/signoff_parasitics.tcl
signoff_parasitics $build/final.def $build/final.spef $build/logs/6_final.rc.log
foreach corner $corners {
  file copy -force $build/final.spef $build/final_$corner.spef
  read_spef -corner $corner $build/final.spef
}
source $::env(PNR_TIMING)
set stage final
source flow/report.tcl
source flow/clock_report.tcl

# the figures as sign-off reads them, one mode and corner a session (flow/eco_timing.tcl)
set summary [open $build/reports/final.summary.txt a]
puts $summary "on sign-off's extraction and timer settings, one mode and corner a session:"
foreach mode {func shift} {
  foreach corner {slow fast} {
    set ::env(FINAL_MODE) $mode
    set ::env(FINAL_CORNER) $corner
    set log $build/logs/6_final.$mode.$corner.log
    if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash -exit flow/final_timing_top.tcl \
        > $log 2>@1} failure]} {
      error "final timing of $mode at $corner failed, log $log: $failure"
    }
    set line [exec grep "^$mode $corner: setup WNS" $log]
    puts $summary "  $line"
  }
}
close $summary
