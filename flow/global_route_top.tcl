# the top's global route: the base stage, with the hold aims at the partitions' inputs around its hold
# repair (flow/port_hold.tcl)
source flow/port_hold.tcl
source flow/global_route.tcl
