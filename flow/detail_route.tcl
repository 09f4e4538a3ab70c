set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
source flow/timing.tcl

# detailed route
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# antennas
# the kit's LEF gives no antenna rules, so this records that there is nothing to repair
check_antennas -report_file $reports/antenna.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
