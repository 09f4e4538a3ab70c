set database $::env(CLOCK_DATABASE)
set corners {slow fast}
source flow/corners.tcl
read_db $database
set ::clock_tree_built 1
source flow/timing.tcl
source flow/clock_views.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# partition clock pins
# the pins of hardened blocks on the clock port's net, found by query
set block [ord::get_db_block]
set partition_pins {}
set partition_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend partition_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend partition_iterms $iterm
    }
  }
}

# port registers
# the registers that an input port reaches or that drive an output port; scan_en is held by case analysis
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set out [open $::env(CLOCK_REPORT) w]
# each partition's registers are clocked at its pin's arrival plus its view's insertion at the pin's slew,
# which the report gives as the insertion column
puts $out "corner\tkind\tpin\tlatency_ps\tslew_ps\tdriver\tinsertion_ps"
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  foreach pin $partition_pins iterm $partition_iterms {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    puts $out [format "%s\tpartition\t%s\t%.2f\t%.2f\t%s\t%.2f" $corner [get_full_name $pin] [expr {($early + $late) / 2}] $slew \
      [get_property [get_cells -of_objects $driver] ref_name] [partition_insertion $iterm $corner]]
  }
}
dict for {corner latencies} [::clock_arrival::sinks clk] {
  dict for {pin time} $latencies {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      puts $out [format "%s\tport_register\t%s\t%.2f\t\t\t" $corner [get_full_name $pin] $time]
    }
  }
  puts $out [format "%s\tmean\tall registers\t%.2f\t\t\t" $corner [::clock_arrival::mean $latencies]]
}
close $out
