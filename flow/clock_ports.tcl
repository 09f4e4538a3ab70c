# port registers
# the port budgets count from the mean clock arrival, so a port register that the tree clocks well
# ahead of the mean is moved later by a buffer ahead of its clock pin, one buffer for each leaf net
set ::clock_tree_built 1
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set latencies [dict get [::clock_arrival::sinks clk] slow]
set mean [::clock_arrival::mean $latencies]
set early {}
dict for {pin time} $latencies {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] && $time < $mean - $::env(PORT_CLOCK_EARLY)} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net pins} $early {
  insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY) -load_pins $pins -buffer_name port_clock -net_name port_clock
}
puts "port registers: [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] { llength $pins }]] more than $::env(PORT_CLOCK_EARLY) ps ahead of the mean [format %.1f $mean] ps at SS, delayed on [dict size $early] leaf nets"

# partition clock pins
# a partition pin that the tree reaches well ahead of the latest one gets the same buffer ahead of its driver
set partition_latency {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    dict set partition_latency [$inst getName] [expr {($early + $late) / 2}]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $partition_latency]]
dict for {instance time} $partition_latency {
  if {$time < $latest - $::env(PARTITION_CLOCK_EARLY)} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $instance/clk]] -filter "direction == output"]]
    unset_dont_touch $driver
    insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY) -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
      -buffer_name partition_clock -net_name partition_clock
    set_dont_touch $driver
    puts [format "partition clock pin %s/clk at %.1f ps, %.1f ps ahead of the latest, delayed" $instance $time [expr {$latest - $time}]]
  }
}
detailed_placement
