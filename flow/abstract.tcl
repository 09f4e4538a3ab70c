set build $::env(BUILD_DIR)

# one corner a session, so every arc of the view is that corner's own
set corners [list $::env(VIEW_CORNER)]
source flow/corners.tcl
read_db $build/6_final.odb

# the view is written with ideal drivers, as the top's own constraints drive its ports
set ::ideal_drivers 1
set ::clock_tree_built 1
source flow/timing.tcl
read_spef $build/final.spef

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(TOP)_$corner $build/views/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$::env(TOP).raw.lef
}
