set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/6_1_fill.odb

set reports $build/reports
file mkdir $reports

# spare groups in the fill
# the router tracks the tie nets made below and routes only those at the end
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

source flow/free_sites.tcl
set runs [filler_runs]
source flow/spares.tcl
set spares [spare_groups fill $reports/spares.txt]
global_connect
puts "spare cells placed: [llength $spares]"

global_route -end_incremental -verbose -congestion_report_file $reports/spare_congestion.rpt

# tie nets
detailed_route -output_drc $reports/spare_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/spare_antenna.rpt

# fill
# the spares took whole fillers of their own width, so this mends nothing unless a gap was left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/6_2_spare.odb
write_def $build/6_2_spare.def
