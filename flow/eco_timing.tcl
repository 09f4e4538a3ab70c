# timing as sign-off reads it, one corner and one mode a session
# the caller sets ::eco_corner (slow, typical or fast) and may set ::eco_mode (func or shift, else func),
# ::eco_database (else $BUILD_DIR/6_final.odb) and ::eco_spef (else $BUILD_DIR/final_CORNER.spef)
# the spef must be extracted as sign-off extracts it (flow/eco_parasitics.tcl), because the layout
# tool's own extraction differs net by net and moved hold slack at the top by up to 6 ps
set build $::env(BUILD_DIR)
set corner $::eco_corner
set mode [expr {[info exists ::eco_mode] ? $::eco_mode : "func"}]
set database [expr {[info exists ::eco_database] ? $::eco_database : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::eco_spef] ? $::eco_spef : "$build/final_$corner.spef"}]
if {$corner ni {slow typical fast}} {
  error "eco timing: corner '$corner' is none of slow, typical, fast"
}
if {$mode ni {func shift}} {
  error "eco timing: mode '$mode' is neither func nor shift"
}
set upper [string toupper $corner]
set libraries [concat $::env(${upper}_LIBS) $::env(MACRO_${upper}_LIBS)]
set constraints $::env(SDC_[string toupper $mode])
foreach path [concat $libraries [list $database $parasitics $constraints $::env(PNR_TIMING)]] {
  if {![file isfile $path]} {
    error "eco timing: no file $path"
  }
}

# libraries of the corner
# with several corners in one session a partition view and a clock latency can take another
# corner's delays, so each corner gets a session of its own, as at sign-off
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $database

# timer settings of the layout tool that sign-off's timer differs in
source $::env(PNR_TIMING)

# parasitics and constraints
# the spef is read before the constraints, whose port delays count from the mean clock arrival
# of the extracted tree, and once more after them, since a load that they set reaches the
# timer only with the next read
set ::clock_tree_built 1
read_spef -corner $corner $parasitics
read_sdc $constraints
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef -corner $corner $parasitics

# wire estimates and repair settings for changed nets
source $::env(RC_SCRIPT)
set_extraction_rules_file $::env(RC_RULES)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
