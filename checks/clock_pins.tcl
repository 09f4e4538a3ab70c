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

# partition clock pins and inputs
# the pins of hardened blocks, found by query; a clock pin is on the clock port's net
set block [ord::get_db_block]
set partition_pins {}
set partition_iterms {}
set partition_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend partition_pins [get_pins $name]
      lappend partition_iterms $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend partition_inputs [get_pins $name]
    }
  }
}
if {![llength $partition_inputs]} {
  error "no partition input pins in $database"
}

proc cell_names {cells} {
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# port registers
# the registers that an input port reaches or that drive an output port; scan_en is held by case analysis
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set port_cells [cell_names [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]

# partition drivers
# the registers that a partition input's fan-in reaches; a partition that feeds another over a plain
# wire is found as that partition, which is no sink of the top's clock and so drops out below
set driver_cells [cell_names [get_fanin -to $partition_inputs -startpoints_only -only_cells]]

# stream port registers
# each stream's registers: those that its inputs reach and those that drive its outputs
set stream_cells {}
foreach {stream pattern} {input s_axis_* output m_axis_*} {
  set stream_in [get_ports $pattern -filter "direction == input"]
  set stream_out [get_ports $pattern -filter "direction == output"]
  if {![llength $stream_in] && ![llength $stream_out]} {
    error "no ports $pattern"
  }
  dict set stream_cells $stream [cell_names [concat [get_fanout -from $stream_in -endpoints_only -only_cells] \
    [get_fanin -to $stream_out -startpoints_only -only_cells]]]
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

# registers of the top
# one row per register and kind, so that a register that is both a port register and a partition
# driver is counted as both
dict for {corner latencies} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $latencies]
  set stream_latencies {input {} output {}}
  dict for {pin time} $latencies {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_cells $cell]} {
      puts $out [format "%s\tport_register\t%s\t%.2f\t\t\t" $corner [get_full_name $pin] $time]
    }
    if {[dict exists $driver_cells $cell]} {
      puts $out [format "%s\tpartition_driver\t%s\t%.2f\t\t\t" $corner [get_full_name $pin] $time]
    }
    foreach stream {input output} {
      if {[dict exists $stream_cells $stream $cell]} {
        dict lappend stream_latencies $stream $time
      }
    }
  }
  puts $out [format "%s\tmean\tall registers\t%.2f\t\t\t" $corner $mean]
  foreach stream {input output} {
    set times [dict get $stream_latencies $stream]
    if {![llength $times]} {
      error "no registers at the $stream stream's ports at $corner"
    }
    set stream_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set group "$stream stream registers"
    puts $out [format "%s\tmean\t%s\t%.2f\t\t\t" $corner $group $stream_mean]
    puts $out [format "%s\tearliest\t%s\t%.2f\t\t\t" $corner $group [tcl::mathfunc::min {*}$times]]
    puts $out [format "%s\tlatest\t%s\t%.2f\t\t\t" $corner $group [tcl::mathfunc::max {*}$times]]
    puts $out [format "%s\tfrom_mean\t%s\t%.2f\t\t\t" $corner $group [expr {$stream_mean - $mean}]]
  }
}

# transition at the clock port
# the constraints' drive of the port, as the session holds it, and the slew that the timer gives it
set port_name [get_full_name [get_property [get_clocks clk] sources]]
set clock_port [lindex [get_ports $port_name] 0]
set written [file join [file dirname $::env(CLOCK_REPORT)] constraints.sdc]
write_sdc $written
set port_drive {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {[string first "\[get_ports {$port_name}\]" $line] < 0} {
    continue
  }
  if {[regexp {^set_driving_cell .*-lib_cell (\S+)} $line -> cell]} {
    lappend port_drive $cell
  } elseif {[regexp {^set_input_transition .*?(-?[\d.]+) \[get_ports} $line -> value]} {
    lappend port_drive "input transition $value"
  }
}
close $file
if {![llength $port_drive]} {
  set port_drive {none}
}
set port_vertex [lindex [[sta::get_port_pin $clock_port] vertices] 0]
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$port_vertex slew_scenes_string $edge $scene max 0 4])}]
  }
  puts $out [format "%s\tclock_port\t%s\t\t%.2f\t%s\t" $corner $port_name $slew [join [lsort -unique $port_drive] ", "]]
}
close $out
