# the flat timing session sources this ahead of its verdict, with its reports folder, partition
# instances and worst_path procedure in place

# constraints as this session timed them
# the memory derates are set by the session, so the plain file carries them too
write_sdc $reports/unit.sdc

# registers of the top and of each partition instance
set owned [dict create top {}]
foreach instance $partitions {
  dict set owned $instance {}
}
foreach cell [all_registers -cells] {
  dict lappend owned [owner_of [get_full_name $cell] $partitions] $cell
}

# handoff chain
# each partition's handoff comes from the partition that drives its in_valid pin
set crossings {}
foreach instance $partitions {
  set pin [get_pins -quiet $instance/in_valid]
  if {![llength $pin]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set source [lindex [split [get_full_name $driver] /] 0]
    if {$source in $partitions} {
      lappend crossings $source>$instance $source $instance
    }
  }
}

# the top's own registers to and from each partition
foreach instance $partitions {
  lappend crossings top>$instance top $instance $instance>top $instance top
}

set file [open $reports/handoff.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
file delete $reports/handoff_crossing.rpt
foreach kind {setup hold} {
  foreach {label from to} $crossings {
    worst_path $file $reports/handoff_crossing.rpt $kind $label -from [dict get $owned $from] -to [dict get $owned $to]
  }
}
close $file

# budget use at each partition's pins
# arrivals count from the mean clock arrival at the partition's own registers, as its port budgets do;
# an input's late arrival is the outside delay that it uses, an output's the inside delay
proc arrival {pin side {edges {rise fall}}} {
  set found {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend found $value
    }
  }
  return $found
}

set clock [lindex [all_clocks] 0]
set latency [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  foreach instance $partitions {
    if {[string first $instance/ $name] == 0} {
      set late [arrival $pin max rise]
      set early [arrival $pin min rise]
      if {[llength $late] && [llength $early]} {
        dict lappend latency $instance [expr {($late + $early) / 2.0}]
      }
      break
    }
  }
}

set file [open $reports/handoff_budget.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
foreach instance $partitions {
  set times [dict get $latency $instance]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "mean %s %.2f %d" $instance $mean [llength $times]]
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {[llength $late] && [llength $early]} {
      puts $file [format "port %s %s %s %.2f %.2f" $instance $port $direction \
        [expr {[tcl::mathfunc::max {*}$late] - $mean}] [expr {[tcl::mathfunc::min {*}$early] - $mean}]]
      # an input's launching registers, by owner: the top (its registers and its input ports) or a
      # partition instance, each named once; the budgets' margins depend on them
      if {$direction eq "input"} {
        set owners {}
        set starts [get_fanin -to $pin -startpoints_only]
        if {![llength $starts]} {
          # the fan-in search stops at some hierarchical nets; the earliest path's start stands in
          set starts [lmap path [find_timing_paths -through $pin -path_delay min] { get_property $path startpoint }]
        }
        foreach start $starts {
          set owner [expr {[get_property $start is_port] ? "top" : [owner_of [get_full_name $start] $partitions]}]
          if {$owner ni $owners} {
            lappend owners $owner
          }
        }
        if {![llength $owners]} {
          set owners none
        }
        puts $file "launch $instance $port [join [lsort $owners] ,]"
      }
      continue
    }

    # a pin without an arrival is held by case analysis, open (its flat net lacks a driver or
    # a load), or left untimed; the timer keeps logic values on leaf pins, so those are asked
    set value X
    set drivers 0
    set loads 0
    set outer [get_nets -quiet -of_objects $pin]
    foreach other [get_pins -quiet -of_objects $outer] {
      set leaves [list $other]
      if {[get_property $other is_hierarchical]} {
        set leaves [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $other]]]
      }
      foreach leaf $leaves {
        if {[get_property $leaf is_hierarchical]} {
          continue
        }
        if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
          set value [sta::pin_sim_logic_value $leaf]
        }
        if {[get_property $leaf direction] eq "output"} {
          incr drivers
        } else {
          incr loads
        }
      }
    }
    foreach top_port [get_ports -quiet -of_objects $outer] {
      if {[get_property $top_port direction] eq "input"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$value in {0 1}} {
      puts $file "port $instance $port $direction constant $value"
    } elseif {!$drivers || !$loads} {
      puts $file "port $instance $port $direction open $drivers/$loads"
    } else {
      puts $file "port $instance $port $direction none none"
    }
  }
}
close $file
