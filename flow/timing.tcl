read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)
set_extraction_rules_file $::env(RC_RULES)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
