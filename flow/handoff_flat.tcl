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
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    regsub {\[\d+\]$} $port {} group
    regsub {^(in|out|cb|vec)_.*} $group {\1_*} group
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {![llength $late] || ![llength $early]} {
      dict lappend groups "$group $direction" none
      continue
    }
    set used [list [expr {[tcl::mathfunc::max {*}$late] - $mean}] [expr {[tcl::mathfunc::min {*}$early] - $mean}]]
    dict lappend groups "$group $direction" $used
  }
  dict for {key values} $groups {
    set timed [lsearch -all -inline -not -exact $values none]
    set untimed [expr {[llength $values] - [llength $timed]}]
    if {![llength $timed]} {
      puts $file "use $instance $key none [llength $values] $untimed"
      continue
    }
    set late [tcl::mathfunc::max {*}[lmap value $timed { lindex $value 0 }]]
    set early [tcl::mathfunc::min {*}[lmap value $timed { lindex $value 1 }]]
    puts $file [format "use %s %s %.2f %.2f %d %d" $instance $key $late $early [llength $values] $untimed]
  }
}
close $file
