set stage_input 4_1_cts
set clock_built 1
source flow/stage_open.tcl

# first global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route

# repair on routed estimates at both corners
estimate_parasitics -global_routing
if {[info exists ::env(PORT_CLOCK_DELAY)] && $::env(PORT_CLOCK_DELAY) ne ""} {
  source flow/clock_ports.tcl
  global_route
  estimate_parasitics -global_routing
}
repair_all

# final global route
# the repaired netlist is routed afresh, so the detailed router's guides and the overflow figure
# are those of the cells that it will wire
set reports $build/reports
file mkdir $reports
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def

set stage grt
source flow/report.tcl
