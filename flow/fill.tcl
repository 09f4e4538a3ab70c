set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/5_2_route.odb

# row fill
# every gap in the rows gets a filler, so each n-well reaches a tap along its row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/6_1_fill.odb
write_def $build/6_1_fill.def
