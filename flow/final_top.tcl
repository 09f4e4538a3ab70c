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
