# hold aims at the partitions' inputs (specification, Clock structure of release 1.4)
# A partition input's earliest arrival, counted from the mean clock at the partition's registers, must
# stand a margin above the partition's minimum input delay: PORT_HOLD_MARGIN_TOP ps on a path that a
# register or an input of the top launches, and PORT_HOLD_ALLOWANCE ps more for the change from this stage's parasitics to the routed
# layout's. The top's timer reads each partition's view, whose hold check at an input is what the
# partition needs inside and not its budget. So ahead of each hold repair of the top, every input whose
# check asks for less than the aim at FF gets a minimum delay that raises its requirement by the
# difference, and the delays are taken away after the repair. This file wraps the timer's repair command
# to do so.

source flow/clock_views.tcl

source flow/port_minimums.tcl

namespace eval port_hold {
  variable pins {}
  variable kept {}
}

proc port_hold_aims {corner margin} {
  set block [ord::get_db_block]
  set aims [dict create]
  set targets {}
  set missing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set constraints [port_constraints $master]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} {
      error "no clock pin on [$inst getName]"
    }
    set clock [expr {[clock_at [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]] $corner] + \
      [partition_insertion $clock_pin $corner]}]
    set aimed 0
    set held 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} {
        continue
      }
      set port [[$iterm getMTerm] getName]
      if {[catch {pin_minimum $constraints $master $port} value]} {
        lappend missing [$inst getName]/$port
        continue
      }
      if {$value eq ""} {
        incr held
      } else {
        set name [$inst getName]/$port
        dict set aims $name [expr {$clock + $value}]
        lappend targets [get_pins $name]
        incr aimed
      }
    }
    puts [format "port hold aims at %s: %s (%s) %d inputs aimed, %d held by case analysis" \
      $corner [$inst getName] $master $aimed $held]
  }
  # an input that no minimum names would get no aim, so the step stops
  if {[llength $missing]} {
    error "port hold aims: [llength $missing] partition inputs have no minimum input delay in their\
      constraints: [lrange $missing 0 19]"
  }
  set raised 0
  set shortfalls [dict create]
  set counts [dict create]
  set ::port_hold::pins {}
  set ::port_hold::kept {}
  set paths [find_timing_paths -path_delay min -to $targets -scenes [list $corner] \
    -group_path_count [llength $targets] -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $aims $name]} {
      continue
    }
    # an input that another partition launches hangs on a plain wire from that partition's output pin,
    # which faces it (specification, Port budgets), so the top adds nothing there: its margin rests on
    # the partitions' registers' spread, which make check-clock holds
    set start [get_property $path startpoint]
    if {![get_property $start is_port] && [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
      continue
    }
    set extra [expr {[dict get $aims $name] + $::env(PORT_HOLD_MARGIN_TOP) + \
      $::env(PORT_HOLD_ALLOWANCE) - $margin - [get_property $path required]}]
    # inputs that the aim finds short, by group of ports, with the largest shortfall
    set short [expr {$extra + $margin - [get_property $path slack]}]
    if {$short > 0} {
      set group [regsub {\[\d+\]$} $name {}]
      dict set shortfalls $group [expr {max([expr {[dict exists $shortfalls $group] ? [dict get $shortfalls $group] : 0}], $short)}]
      dict incr counts $group
    }
    if {$extra > 0} {
      set_min_delay -to $pin $extra
      lappend ::port_hold::pins $pin
      incr raised
      # a feed hop's net is kept as built against repair (flow/feed_registers.tcl); its hold delay goes
      # at the pin's end of it, so the hold repair alone may change it
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::port_hold::kept $net
      }
    }
  }
  puts [format "port hold aims at %s: %d of %d partition inputs timed, %d raised to their budget's aim" \
    $corner [llength $paths] [llength $targets] $raised]
  dict for {group short} $shortfalls {
    puts [format "port hold aims at %s: %d inputs of %s short by up to %.1f ps" $corner [dict get $counts $group] $group $short]
  }
}

# the hold uncertainty of the constraints in force, which the repair without padding raises by its margin
proc hold_uncertainty {} {
  set file [open $::env(SDC_FUNC)]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -hold (\S+) (\[get_clocks .*\]|\S+)$} $text -> value clocks]} {
    error "no hold uncertainty in $::env(SDC_FUNC)"
  }
  list $value $clocks
}

# The timer's hold repair pads endpoints that meet hold narrowly against coupling and variation,
# which neither sign-off's timing nor the specification's margins ask for, unless its margin lies just
# under zero. With HOLD_PADDING off, the repair's margin is therefore added to the hold uncertainty for
# the repair, which then runs with a margin of -0.01 ps, so that it keeps the same margin and pads
# nothing (specification, Clock structure of release 1.4).
rename repair_timing port_hold::repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [port_hold::repair_timing {*}$args]
  }
  set index [lsearch -exact $args -hold_margin]
  set margin [expr {$index < 0 ? 0.0 : [lindex $args $index+1]}]
  set padding [expr {![info exists ::env(HOLD_PADDING)] || $::env(HOLD_PADDING) ne "off"}]
  if {!$padding} {
    lassign [hold_uncertainty] uncertainty clocks
    set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [subst $clocks]
    set margin -0.01
    if {$index < 0} {
      lappend args -hold_margin $margin
    } else {
      lset args $index+1 $margin
    }
    puts "hold repair without padding: uncertainty $uncertainty ps raised by the margin, repair margin $margin ps"
  }
  port_hold_aims fast $margin
  port_hold::repair_timing {*}$args
  if {!$padding} {
    set_clock_uncertainty -hold $uncertainty [subst $clocks]
  }
  if {[llength $::port_hold::pins]} {
    unset_path_exceptions -hold -to $::port_hold::pins
  }
  foreach net $::port_hold::kept {
    $net setDoNotTouch 1
  }
  if {[llength $::port_hold::kept]} {
    puts "port hold aims: [llength $::port_hold::kept] feed nets opened to the hold repair and kept again"
  }
}
