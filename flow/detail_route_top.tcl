# the top's detailed route, with its repair on sign-off's extraction (specification, Clock structure of
# release 1.4): the routed layout is extracted as sign-off extracts it and timed with sign-off's timer
# settings, the front end's chain is set again on it, and hold is repaired on it at FF, the hold aims at
# the partitions' inputs included, with the new cells placed and routed (flow/route_repair_top.tcl)
set stage_input 5_1_grt
set clock_built 1
source flow/stage_open.tcl
source flow/clock_views.tcl
source flow/signoff_parasitics.tcl

set reports $build/reports
file mkdir $reports
proc route {} {
  detailed_route -output_drc $::reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
route

# repair on sign-off's parasitics
write_def $build/5_2_route.first.def
signoff_parasitics $build/5_2_route.first.def $build/5_2_route.first.spef $build/logs/5_2_route.rc.log
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.first.spef
}
source $::env(PNR_TIMING)

# the chains to partitions of another master than the stage are set once more on this extraction by
# swapping their cells' flavors, which keeps every footprint and wire: the global routes that sized
# them read the routed chain several ps fast, and more so at FF
set db [ord::get_db]
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict lappend masters [[$inst getMaster] getName] $iterm
      }
    }
  }
}
set stage_pins {}
dict for {master pins} $masters {
  if {[llength $pins] > [llength $stage_pins]} {
    set stage_pins $pins
  }
}
proc registers_at {iterm corner} {
  expr {[clock_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner] + \
    [partition_insertion $iterm $corner]}
}
# the cells take each list of masters in turn, and keep the one whose worse error at SS and FF is the
# least; it returns the errors before, the masters kept and their errors
proc best_flavors {cells candidates measure} {
  set first [{*}$measure]
  set best [list [tcl::mathfunc::max {*}[lmap error $first { expr {abs($error)} }]] [lmap inst $cells { [$inst getMaster] getName }] $first]
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach masters $candidates {
    foreach inst $cells cell $masters {
      $inst swapMaster [$::db findMaster $cell]
    }
    set errors [{*}$measure]
    set miss [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
    if {$miss < [lindex $best 0]} {
      set best [list $miss $masters $errors]
    }
  }
  foreach inst $cells cell [lindex $best 1] {
    $inst swapMaster [$::db findMaster $cell]
    $inst setDoNotTouch 1
  }
  list $first [lindex $best 1] [lindex $best 2]
}
proc chain_errors {iterm aims} {
  list [expr {[registers_at $iterm slow] - [lindex $aims 0]}] [expr {[registers_at $iterm fast] - [lindex $aims 1]}]
}
dict for {master pins} $masters {
  if {$pins eq $stage_pins} {
    continue
  }
  set aims [lmap corner {slow fast} {
    expr {[tcl::mathop::+ {*}[lmap pin $stage_pins { registers_at $pin $corner }]] / [llength $stage_pins]}
  }]
  foreach iterm $pins {
    set named [dict create]
    foreach inst [$block getInsts] {
      if {[string match clock_trunk_[[$iterm getInst] getName]_* [$inst getName]]} {
        dict set named [$inst getName] $inst
      }
    }
    set chain [lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }]
    if {![llength $chain]} {
      error "no clock chain to [[$iterm getInst] getName]"
    }
    # every flavor of each cell's size, the cells' choices counted through like digits
    set choices [lmap inst $chain {
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} base
      lmap flavor {R L SL} { expr {[$db findMaster ${base}_$flavor] ne "NULL" ? "${base}_$flavor" : [continue]} }
    }]
    set counts [lmap list $choices { llength $list }]
    set candidates {}
    for {set index 0} {$index < [tcl::mathop::* {*}$counts]} {incr index} {
      set rest $index
      set cells {}
      foreach list $choices count $counts {
        lappend cells [lindex $list [expr {$rest % $count}]]
        set rest [expr {$rest / $count}]
      }
      lappend candidates $cells
    }
    lassign [best_flavors $chain $candidates [list chain_errors $iterm $aims]] first cells errors
    puts [format "clock chain to %s on sign-off's extraction: %s, its registers %+.1f ps at SS and %+.1f ps at FF from the stage's (were %+.1f and %+.1f)" \
      [[$iterm getInst] getName] [join $cells {, }] {*}$errors {*}$first]
  }
}

# taps
# each tap's delay cells are set again on this extraction by their flavors, as the chains are, at SS
# and FF together. A register tap is set by its registers' mean, which makes the top's mean. A tap that
# holds port registers or partition drivers is set so that the one furthest from the aim, against its
# kind's bound, comes nearest, since each of those registers is held to the aim by itself. Flavors only
# move a tap by a few ps each, so a tap keeps the cells that the global routes gave it
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set pins [concat $pins [tap_registers [[$inst findITerm GCLK] getNet]]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
      set pins [concat $pins [tap_registers [$output getNet]]]
    }
  }
  return $pins
}

# bounds by register, as the clock check finds the port registers and partition drivers
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set partition_inputs {}
foreach iterms [dict values $masters] {
  foreach clock_pin $iterms {
    foreach iterm [[$clock_pin getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend partition_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set bounds {}
foreach cell [get_fanin -to $partition_inputs -startpoints_only -only_cells] {
  dict set bounds [get_full_name $cell] $::env(CLOCK_TAP_DRIVER_BOUND)
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set bounds [get_full_name $cell] $::env(CLOCK_TAP_PORT_BOUND)
}

# the error of a tap at each corner: its mean, or its worst bounded register's offset scaled to the
# port registers' bound
proc tap_errors {pins bounded aims} {
  lmap corner {slow fast} aim $aims {
    if {![llength $bounded]} {
      expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_at $pin $corner }]] / [llength $pins] - $aim}
    } else {
      set worst 0.0
      foreach {pin bound} $bounded {
        set error [expr {([clock_at $pin $corner] - $aim) * $::env(CLOCK_TAP_PORT_BOUND) / $bound}]
        if {abs($error) > abs($worst)} {
          set worst $error
        }
      }
      set worst
    }
  }
}
set partition_iterms [concat {*}[dict values $masters]]
set aims [lmap corner {slow fast} {
  expr {[tcl::mathop::+ {*}[lmap iterm $partition_iterms { registers_at $iterm $corner }]] / [llength $partition_iterms]}
}]
set taps [open $reports/taps.txt w]
puts $taps "tap\tregisters\tbounded\tdelay_cells\tflavors\tslow_before_ps\tfast_before_ps\tslow_ps\tfast_ps"
foreach tap [lsort [lmap inst [$block getInsts] { expr {[string match clock_tap_buffer_* [$inst getName]] ? $inst : [continue]} }]] {
  set group [string range [$tap getName] [string length clock_tap_buffer_] end]
  set pins [tap_registers [[$tap findITerm Y] getNet]]
  set bounded {}
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $bounds $name]} {
      lappend bounded $pin [dict get $bounds $name]
    }
  }
  set cells [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    expr {[regexp "^clock_tap_delay_${group}_(\\d+)\$" [$inst getName] -> index] ? [list $index $inst] : [continue]}
  }]]
  set cells [lmap item $cells { lindex $item 1 }]
  # the cells are alike, so only how many take each flavor counts
  set count [llength $cells]
  set candidates {}
  for {set slow 0} {$slow <= $count} {incr slow} {
    for {set low [expr {$count - $slow}]} {$low >= 0} {incr low -1} {
      lappend candidates [lmap inst $cells flavor [concat [lrepeat $slow R] [lrepeat $low L] [lrepeat [expr {$count - $slow - $low}] SL]] {
        regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$flavor cell
        set cell
      }]
    }
  }
  lassign [best_flavors $cells $candidates [list tap_errors $pins $bounded $aims]] first masters errors
  set flavors [lmap cell $masters { regsub {.*_} $cell {} }]
  puts $taps [format "%s\t%d\t%d\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $group [llength $pins] [expr {[llength $bounded] / 2}] $count \
    [join $flavors ,] {*}$first {*}$errors]
}
close $taps
puts [format "clock taps on sign-off's extraction: aim %.1f ps at SS and %.1f ps at FF, taps in %s" {*}$aims $reports/taps.txt]

write_db $build/5_2_route.chain.odb
write_def $build/5_2_route.chain.def

# hold repair on sign-off's parasitics, at FF in a session of that corner alone, as sign-off and the
# project's timing on sign-off's extraction time each corner (flow/eco_timing.tcl); the stage's
# database is that session's
set ::env(ROUTE_REPAIR_INPUT) $build/5_2_route.chain.odb
set ::env(ROUTE_REPAIR_SPEF) $build/5_2_route.first.spef
file delete $build/5_2_route.odb $build/5_2_route.def
if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash -exit flow/route_repair_top.tcl \
    > $build/logs/5_2_route.repair.log 2>@1} failure] || ![file isfile $build/5_2_route.odb]} {
  error "hold repair after detailed routing failed, log $build/logs/5_2_route.repair.log: $failure"
}
puts [exec grep {^hold repair after detailed routing} $build/logs/5_2_route.repair.log]
