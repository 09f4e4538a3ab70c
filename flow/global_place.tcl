set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_4_scan.odb
source flow/timing.tcl

# first placement, for the scan order only
global_placement -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
