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

# delay buffers
# one buffer in three flavors gives steps of a few ps; each delayed pin keeps the flavor, or no
# buffer at all, that brings it nearest its aim
set block [ord::get_db_block]
source flow/clock_delay.tcl

proc clock_at {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc miss {pins aim} {
  tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([clock_at $pin] - $aim)} }]
}


# loads: the pins that the buffer drives; measured: the clock pins whose miss from the aim counts
proc delay_clock {loads measured aim name} {
  set without [miss $measured $aim]
  set buffer [$::block findInst [get_full_name [insert_buffer -buffer_cell [lindex $::env(PORT_CLOCK_DELAY) 0] \
    -load_pins $loads -buffer_name $name -net_name $name]]]
  estimate_parasitics -global_routing
  set best [list none $without]
  foreach cell $::env(PORT_CLOCK_DELAY) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set found [miss $measured $aim]
    if {$found < [lindex $best 1]} {
      set best [list $cell $found]
    }
  }
  if {[lindex $best 0] eq "none"} {
    remove_clock_buffer $buffer
    estimate_parasitics -global_routing
  } else {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  return [list [lindex $best 0] $without [lindex $best 1]]
}

# port registers
set latencies [dict get [::clock_arrival::sinks clk] slow]
set mean [::clock_arrival::mean $latencies]
set early {}
dict for {pin time} $latencies {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] && $time < $mean - $::env(PORT_CLOCK_EARLY)} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set delayed 0
dict for {net pins} $early {
  lassign [delay_clock $pins $pins $mean port_clock] cell without with
  if {$cell ne "none"} {
    incr delayed
  }
  puts [format "port registers on %s: %d, up to %.1f ps from the mean, %.1f with %s" $net [llength $pins] $without $with $cell]
}
puts "port registers: [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] { llength $pins }]] more than $::env(PORT_CLOCK_EARLY) ps ahead of the mean [format %.1f $mean] ps at SS, delayed on $delayed of [dict size $early] leaf nets"

# late port registers
# a port register well after the mean that hangs on a tree buffer right behind a clock gate is moved
# onto the gate itself, which then drives its few registers without that buffer
set late {}
dict for {pin time} $latencies {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] && $time > $mean + $::env(PORT_CLOCK_LATE)} {
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net pins} $late {
  set source [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  if {[[$source getMTerm] getName] eq "GCLK"} {
    puts "port registers on $net: [llength $pins] after the mean, on their clock gate already"
    continue
  }
  set driver [$source getInst]
  set gate [[[$driver findITerm A] getNet] getFirstOutput]
  set buffer [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]
  if {!$buffer || $gate eq "NULL" || [[$gate getMTerm] getName] ne "GCLK"} {
    puts "port registers on $net: [llength $pins] after the mean, behind [$driver getName], which is no buffer behind a clock gate"
    continue
  }
  set without [miss $pins $mean]
  set cell [[$driver getMaster] getName]
  set loads [lmap iterm [[$source getNet] getITerms] { expr {[$iterm getInst] eq $driver ? [continue] : [get_pins [$iterm getName]]} }]
  remove_clock_buffer $driver
  estimate_parasitics -global_routing
  set with [miss $pins $mean]
  if {$with >= $without} {
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clock_gate_buffer -net_name clock_gate_buffer
    estimate_parasitics -global_routing
  }
  puts [format "port registers on %s: %d, up to %.1f ps from the mean behind %s, %.1f without it%s" $net [llength $pins] \
    $without [[$gate getInst] getName] $with [expr {$with >= $without ? ", so it stays" : ""}]]
}

# partition clock pins
# a partition pin that the tree reaches well ahead of the latest one gets the same buffer ahead of its driver
set partition_latency {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_latency [$inst getName] [clock_at [get_pins [$inst getName]/clk]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $partition_latency]]
puts "partition clock pins at SS: [join [lmap {instance time} $partition_latency { format "%s %.1f ps" $instance $time }] {, }]"
dict for {instance time} $partition_latency {
  if {$time < $latest - $::env(PARTITION_CLOCK_EARLY)} {
    set pin [get_pins $instance/clk]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    unset_dont_touch $driver
    lassign [delay_clock [get_pins -of_objects $driver -filter "direction == input"] [list $pin] $latest partition_clock] cell without with
    set_dont_touch $driver
    puts [format "partition clock pin %s/clk at %.1f ps, %.1f ps from the latest, %.1f with %s" $instance $time $without $with $cell]
  }
}
detailed_placement
