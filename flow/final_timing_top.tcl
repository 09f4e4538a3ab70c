# the top's final timing in one mode and corner (FINAL_MODE, FINAL_CORNER), as sign-off times it: its
# extraction, its constraints as OpenROAD resolves them, its timer settings and a session of that corner
# alone (flow/signoff_constraints.tcl, flow/eco_timing.tcl)
set ::eco_corner $::env(FINAL_CORNER)
set ::eco_mode $::env(FINAL_MODE)
set ::eco_spef $::env(BUILD_DIR)/final.spef
source flow/signoff_constraints.tcl
signoff_constraints $::env(BUILD_DIR)/final.def $::eco_spef $::eco_mode $::eco_corner \
  $::env(BUILD_DIR)/signoff_$::eco_mode.$::eco_corner.sdc $::env(BUILD_DIR)/logs/6_final.$::eco_mode.$::eco_corner.sdc.log
source flow/eco_timing.tcl
puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::eco_mode $::eco_corner [worst_slack -max] [worst_slack -min]]
