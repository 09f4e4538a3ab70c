set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $build/synth.v
link_design $::env(TOP)

# outline
# sizes and places come from flow/floorplan.py, which derives them from the netlist
source $build/floorplan/floorplan.tcl
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(SITE)
source $::env(TRACKS_SCRIPT)
source flow/timing.tcl

# macros
foreach macro $macros {
  lassign $macro name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# top-level corridors
# the top routes its broadcast east over every partition on these M6 tracks, so the partition keeps them free
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
foreach corridor $corridors {
  lassign $corridor low high
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $units)}] \
    [expr {round($die_width * $units)}] [expr {round($high * $units)}]
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
