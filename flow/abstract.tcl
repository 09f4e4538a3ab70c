set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, so every arc of the view is that corner's own
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/3_2_place.odb

# the view is written with ideal drivers, as the top's own constraints drive its ports
set ::ideal_drivers 1
source flow/timing.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(TOP)_$corner $build/views/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$::env(TOP).raw.lef
}
