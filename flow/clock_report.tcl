# clock arrivals at each corner
# registers on port paths are held to the mean arrival, as the port budgets count from it
set reports $::env(BUILD_DIR)/reports
# scan_en is held by case analysis and reaches every flop, so it marks no port register
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set clocks [open $reports/$stage.clock.txt w]
dict for {corner latencies} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $latencies]
  set worst_port 0.0
  set worst_pin ""
  dict for {pin time} $latencies {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      set off [expr {abs($time - $mean)}]
      if {$off > $worst_port} {
        set worst_port $off
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set times [dict values $latencies]

  set scene [list [sta::find_scene $corner]]
  set slew 0.0
  foreach pin [dict keys $latencies] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
    }
  }
  puts $clocks [format "%-8s mean %.1f ps, spread %.1f ps, port registers within %.1f ps of the mean (%s), clock pin slew %.1f ps" \
    $corner $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    $worst_port $worst_pin $slew]
}
close $clocks
