set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_4_scan.odb
source flow/timing.tcl

# placement regions of the level
# a region script may leave commands in after_stitch, to run once the scan chains are stitched
set after_stitch {}
foreach script $::env(PLACE_REGIONS) {
  source $script
}

# first placement, for the scan order only
global_placement -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

foreach command $after_stitch {
  {*}$command
}

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
