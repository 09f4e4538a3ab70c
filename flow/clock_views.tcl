# clock arrivals of the top and of the partitions' registers, as the top's timer reads them through the
# partitions' views; the trunk script, the hold aims and the clock check share them

# arrivals, midway between early and late
proc clock_at {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# the partitions' registers are clocked at the pin's arrival plus the clock tree path of the
# partition's view, read from its Liberty at the pin's slew
proc view_insertion {lib cell slew} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} {
    error "no clk pin in $lib"
  }
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "no $kind of $cell in $lib"
    }
    if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "no table template $template in $lib"
    }
    set xs [split $index ,]
    set ys [split $values ,]
    set found [lindex $ys end]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      if {$slew <= [lindex $xs $i]} {
        set x0 [lindex $xs $i-1]
        set x1 [lindex $xs $i]
        set found [expr {[lindex $ys $i-1] + ([lindex $ys $i] - [lindex $ys $i-1]) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend times $found
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# a partition's registers at a corner: its clock pin's arrival plus its view's insertion at the pin's slew
proc partition_insertion {iterm corner} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set cell [[[$iterm getInst] getMaster] getName]
  set upper [string toupper $corner]
  set lib [lindex [lsearch -all -inline $::env(MACRO_${upper}_LIBS) */${cell}_*] 0]
  if {$lib eq ""} {
    error "no $corner view of $cell among MACRO_${upper}_LIBS"
  }
  set vertex [lindex [[get_pins $name] vertices] 0]
  set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
  view_insertion $lib $cell $slew
}
