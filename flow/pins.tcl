set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_1_floorplan.odb

# pins
# places come from flow/pins.py: handoff bits line up across every channel, clock and scan on the south edge
source $build/floorplan/pins.tcl
foreach pin $pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

write_db $build/2_2_pins.odb
write_def $build/2_2_pins.def
