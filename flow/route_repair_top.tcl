# the top's hold repair after detailed routing (flow/detail_route_top.tcl): sign-off's parasitics and
# timer settings at FF in a session of that corner alone (flow/eco_timing.tcl), the hold aims at the
# partitions' inputs, no padding (flow/port_hold.tcl), and the new cells placed and routed
set ::eco_corner fast
set ::eco_mode func
set ::eco_database $::env(ROUTE_REPAIR_INPUT)
set ::eco_spef $::env(ROUTE_REPAIR_SPEF)
source flow/signoff_constraints.tcl
signoff_constraints [file rootname $::eco_database].def $::eco_spef func fast $::env(BUILD_DIR)/5_2_route.func.fast.sdc \
  $::env(BUILD_DIR)/logs/5_2_route.sdc.log
source flow/eco_timing.tcl
source flow/contexts.tcl
source flow/port_hold.tcl

set before [worst_slack -min]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set ::env(HOLD_MARGIN) $::env(ROUTE_HOLD_MARGIN)
set ::env(PORT_HOLD_ALLOWANCE) $::env(ROUTE_PORT_HOLD_ALLOWANCE)
set ::env(HOLD_PADDING) off
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental

set reports $build/reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts [format "hold repair after detailed routing: hold %.1f ps at FF before it, %.1f ps after it (before the new wires)" \
  $before [worst_slack -min]]

# antennas
# the kit's LEF gives no antenna rules, so this records that there is nothing to repair
check_antennas -report_file $reports/antenna.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
