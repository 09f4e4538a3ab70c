set build $::env(BUILD_DIR)

set corners {slow fast}
source flow/corners.tcl
read_db $build/3_2_place.odb
source flow/timing.tcl
source flow/contexts.tcl

# clock wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# partition clock drivers
source flow/clock_partitions.tcl

# geometry
set db [ord::get_db]
set core [$block getCoreArea]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set strip_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
proc micron {value} {
  expr {double($value) / $::units}
}

# the partition trunk runs in the upper rows of the south strip and the register trunk in the lower
# rows, so that the two never share a row of cells
set partition_y [micron [expr {$strip_top - 8 * $row_height}]]
set register_y [micron [expr {[$core yMin] + 6 * $row_height}]]

# trunk cells
set trunk_cells {}
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set row [expr {int(round($y * $::units / $::row_height))}]
  $inst setLocation [expr {int(round($x * $::units - $width / 2.0))}] [expr {$row * $::row_height}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# a buffer ahead of every load of a net, beside a given place
# the trunk is held against repair, so each edit lifts the hold on the cells and nets that it changes
proc move_loads {from to} {
  set held [$from isDoNotTouch]
  $from setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch $kept
  }
  $from setDoNotTouch $held
}

proc delay_net {net master name x y} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set loads [odb::dbNet_create $::block ${name}_loads]
  move_loads $net $loads
  set output [trunk_buffer $name $master $x $y $net]
  move_loads $loads $output
  odb::dbNet_destroy $loads
  $net setDoNotTouch $held
  return [lindex $::trunk_cells end]
}

proc drop_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  move_loads $output $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch $held
}

set trunk_cell $::env(CTS_ROOT_BUFFER)
set roots [lmap iterm [$clock_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]

# partition trunk
# the stage master's pins are reached by a binary tree whose nodes stand midway between the pins
# that they serve, so every stage pin sees the same cells and the same lengths of wire; a partition
# of another master is reached from the tree's root by a chain of as many cells
set masters {}
foreach iterm $partition_pins {
  dict lappend masters [[[$iterm getInst] getMaster] getName] $iterm
}
set repeated {}
set others {}
dict for {master pins} $masters {
  if {[llength $pins] > [llength $repeated]} {
    set others [concat $others $repeated]
    set repeated $pins
  } else {
    set others [concat $others $pins]
  }
}
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}
}
proc attach_driver {iterm net} {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  $driver setDoNotTouch 0
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver setDoNotTouch 1
}
proc partition_tree {pins input depth} {
  if {[llength $pins] == 1} {
    attach_driver [lindex $pins 0] $input
    return 0
  }
  set xs [lmap iterm $pins { pin_x $iterm }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set output [trunk_buffer clock_trunk_partition_$depth[llength $::trunk_cells] $::trunk_cell $x $::partition_y $input]
  set half [expr {[llength $pins] / 2}]
  set levels [partition_tree [lrange $pins 0 $half-1] $output [expr {$depth + 1}]]
  partition_tree [lrange $pins $half end] $output [expr {$depth + 1}]
  return [expr {$levels + 1}]
}

set partition_root [trunk_buffer clock_trunk_partition_root $trunk_cell $port_x $partition_y $clock_net]
set repeated [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $repeated]
set levels [partition_tree $repeated $partition_root 0]
set hub [lindex $trunk_cells 1]
set hub_x [micron [expr {([[$hub getBBox] xMin] + [[$hub getBBox] xMax]) / 2}]]

set chains {}
foreach iterm $others {
  set input $partition_root
  set target [pin_x $iterm]
  set chain {}
  for {set step 0} {$step < $levels} {incr step} {
    set x [expr {$hub_x + ($target - $hub_x) * $step / double($levels)}]
    set input [trunk_buffer clock_trunk_[[$iterm getInst] getName]_$step $trunk_cell $x $partition_y $input]
    lappend chain [lindex $trunk_cells end]
  }
  attach_driver $iterm $input
  dict set chains $iterm $chain
}

# register groups
# the top's registers and clock gates are grouped by place: the strips west and east of the
# partitions, each channel, and the south strip in stretches that end at the channels' middles
set columns [list [micron [[[lindex $partitions 0] getBBox] xMin]]]
set stretches {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set west [micron [[[lindex $partitions $i-1] getBBox] xMax]]
  set east [micron [[[lindex $partitions $i] getBBox] xMin]]
  lappend columns $west $east
  lappend stretches [expr {($west + $east) / 2}]
}
lappend columns [micron [[[lindex $partitions end] getBBox] xMax]]
proc group_of {x y} {
  if {$y < [micron $::strip_top]} {
    set index 0
    foreach edge $::stretches {
      if {$x >= $edge} {
        incr index
      }
    }
    return south$index
  }
  if {$x < [lindex $::columns 0]} {
    return west
  }
  if {$x >= [lindex $::columns end]} {
    return east
  }
  for {set i 1} {$i < [llength $::columns] - 1} {incr i 2} {
    if {$x >= [lindex $::columns $i] && $x < [lindex $::columns $i+1]} {
      return channel[expr {$i / 2}]
    }
  }
  error "register at ($x, $y) lies over a partition"
}

set groups {}
set members {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq $trunk_cell || [string match clock_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set group [group_of [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict lappend groups $group $iterm
  dict set members [$inst getName] $group
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        dict set members [[$load getInst] getName] $group
      }
    }
  }
}

# taps
# each group's tap stands at the middle of its sinks, and the tree builder grows the group's own
# tree from there; the taps hang on a binary tree of their own in the lower rows of the strip
set taps {}
dict for {group iterms} $groups {
  set xs [lmap iterm $iterms { micron [expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2}] }]
  set ys [lmap iterm $iterms { micron [expr {([[[$iterm getInst] getBBox] yMin] + [[[$iterm getInst] getBBox] yMax]) / 2}] }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend taps [list $group $x $y $iterms]
}
set taps [lsort -real -index 1 $taps]

proc register_tree {taps input depth} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] group x y iterms
    set net [odb::dbNet_create $::block clock_tap_input_$group]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_cell] clock_tap_buffer_$group]
    [$inst findITerm A] connect $net
    lappend ::trunk_cells $inst
    set output [odb::dbNet_create $::block clock_tap_$group]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set width [[$inst getMaster] getWidth]
    set row [expr {int(round($y * $::units / $::row_height))}]
    $inst setLocation [expr {int(round($x * $::units - $width / 2.0))}] [expr {$row * $::row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    # the tap's input wire joins the trunk through a net of its own, where its delay cells go
    set bridge [odb::dbInst_create $::block [$::db findMaster $::trunk_cell] clock_tap_bridge_$group]
    [$bridge findITerm A] connect $input
    [$bridge findITerm Y] connect $net
    set row [expr {int(round($::register_y * $::units / $::row_height))}]
    $bridge setLocation [expr {int(round($x * $::units - $width / 2.0))}] [expr {$row * $::row_height}]
    $bridge setPlacementStatus PLACED
    lappend ::trunk_cells $bridge
    dict set ::tap_nets $group [list $net $output $x $y]
    return
  }
  set xs [lmap tap $taps { lindex $tap 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set output [trunk_buffer clock_trunk_register_$depth[llength $::trunk_cells] $::trunk_cell $x $::register_y $input]
  set half [expr {([llength $taps] + 1) / 2}]
  register_tree [lrange $taps 0 $half-1] $output [expr {$depth + 1}]
  register_tree [lrange $taps $half end] $output [expr {$depth + 1}]
}
set tap_nets {}
set register_root [trunk_buffer clock_trunk_register_root $trunk_cell $port_x $register_y $clock_net]
register_tree $taps $register_root 0
puts "clock trunk: [llength $trunk_cells] cells, $levels levels to the partition drivers, taps: [join [lmap tap $taps { format "%s (%d sinks)" [lindex $tap 0] [llength [lindex $tap 3]] }] {, }]"

global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
proc hold_trunk {} {
  foreach inst $::trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  set_dont_touch [get_nets [$::clock_net getName]]
}
hold_trunk
estimate_parasitics -placement

# register trees
# every clock gate's output gets its tree first, which the tree builder would otherwise leave to the
# gate alone, and each tap's tree is then built around them, so that it balances the gated registers
# against the free ones; the trunk above the taps is left as built
set gated [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? [[[$inst findITerm GCLK] getNet] getName] : [continue]} }]
clock_tree_synthesis -clk_nets $gated -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
set tap_outputs [lmap {group info} $tap_nets { [lindex $info 1] getName }]
foreach group [dict keys $tap_nets] {
  unset_dont_touch [get_nets [[lindex [dict get $tap_nets $group] 1] getName]]
}
clock_tree_synthesis -clk_nets $tap_outputs -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# arrivals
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

proc partition_aim {corner} {
  set upper [string toupper $corner]
  set total 0.0
  foreach iterm $::partition_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set cell [[[$iterm getInst] getMaster] getName]
    set lib [lindex [lsearch -all -inline $::env(MACRO_${upper}_LIBS) */${cell}_*] 0]
    set vertex [lindex [[get_pins $name] vertices] 0]
    set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
    set total [expr {$total + [clock_at [get_pins $name] $corner] + [view_insertion $lib $cell $slew]}]
  }
  expr {$total / [llength $::partition_pins]}
}

proc group_means {corner} {
  set sums {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $::members $name]} {
      dict lappend sums [dict get $::members $name] $time
    }
  }
  dict map {group times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

proc partition_spread {corner} {
  set times [lmap iterm $::partition_pins { clock_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner }]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# other partitions
# the chain to a partition of another master takes the cells, of a few of the same drive, that
# bring its pin nearest the stage pins' mean at both corners
set chain_cells $::env(CLOCK_TRUNK_CELLS)
proc stage_mean {corner} {
  set times [lmap iterm $::repeated { clock_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
dict for {iterm chain} $chains {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set aims [list [stage_mean slow] [stage_mean fast]]
  set best {}
  foreach inst $chain {
    unset_dont_touch [get_cells [$inst getName]]
  }
  foreach first $chain_cells {
    foreach rest $chain_cells {
      foreach inst $chain cell [concat [list $first] [lrepeat [expr {[llength $chain] - 1}] $rest]] {
        $inst swapMaster [$db findMaster $cell]
      }
      estimate_parasitics -placement
      set miss [expr {max(abs([clock_at $pin slow] - [lindex $aims 0]), abs([clock_at $pin fast] - [lindex $aims 1]))}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $first $rest]
      }
    }
  }
  lassign $best miss first rest
  foreach inst $chain cell [concat [list $first] [lrepeat [expr {[llength $chain] - 1}] $rest]] {
    $inst swapMaster [$db findMaster $cell]
  }
  estimate_parasitics -placement
  puts [format "clock chain to %s: %s then %s, %.1f ps from the stage pins" [[$iterm getInst] getName] $first $rest $miss]
}

# delay toward the aim
# the top's registers must reach, on average, the mean at which the partitions clock theirs; a group
# ahead of that gets delay cells ahead of its tap, and the partition trunk gets them when the
# latest group is already past the aim
set delay_cells $::env(CLOCK_TRUNK_DELAY_CELLS)
proc arrival_shift {net master name x y probe amount} {
  set base [clock_at $probe slow]
  set inst [delay_net $net $master $name $x $y]
  set best [list NULL [expr {abs($amount)}]]
  foreach cell $::delay_cells {
    $inst swapMaster [$::db findMaster $cell]
    estimate_parasitics -placement
    set miss [expr {abs([clock_at $probe slow] - $base - $amount)}]
    if {$miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  if {[lindex $best 0] eq "NULL"} {
    drop_buffer $inst
    set ::trunk_cells [lrange $::trunk_cells 0 end-1]
    estimate_parasitics -placement
    return 0
  }
  $inst swapMaster [$::db findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return [expr {[clock_at $probe slow] - $base}]
}

set aim [partition_aim slow]
set means [group_means slow]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock aim: partitions' registers at %.1f ps at SS, the top's groups at %s" $aim \
  [join [lmap {group mean} $means { format "%s %.1f" $group $mean }] {, }]]

set added 0
while {$latest > $aim + 2} {
  set net [[$hub findITerm A] getNet]
  set shift [arrival_shift $net [lindex $delay_cells 0] clock_trunk_partition_delay[incr added] $port_x $partition_y \
    [get_pins [$hub getName]/A] [expr {$latest - $aim}]]
  if {$shift <= 0} {
    break
  }
  set aim [expr {$aim + $shift}]
}
set added 0
while {$latest < $aim - 2} {
  foreach iterm [$register_root getITerms] {
    if {![$iterm isOutputSignal]} {
      set spine [$iterm getInst]
    }
  }
  set shift [arrival_shift $register_root [lindex $delay_cells 0] clock_trunk_register_delay[incr added] \
    $port_x $register_y [get_pins [$spine getName]/A] [expr {$aim - $latest}]]
  if {$shift <= 0} {
    break
  }
  set latest [expr {$latest + $shift}]
  set means [dict map {group mean} $means { expr {$mean + $shift} }]
}

set step 0
dict for {group mean} $means {
  lassign [dict get $tap_nets $group] net output x y
  set probe [get_pins clock_tap_buffer_$group/A]
  set needed [expr {$aim - $mean}]
  while {$needed > 2} {
    set shift [arrival_shift [[[$block findInst clock_tap_buffer_$group] findITerm A] getNet] [lindex $delay_cells 0] \
      clock_tap_delay_${group}_[incr step] $x $y $probe $needed]
    if {$shift <= 0} {
      break
    }
    set needed [expr {$needed - $shift}]
  }
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
hold_trunk
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "clock trunk at %s: partition pins spread %.1f ps, aim %.1f ps, groups %s" $corner [partition_spread $corner] \
    [partition_aim $corner] [join [lmap {group mean} [group_means $corner] { format "%s %.1f" $group $mean }] {, }]]
}

# port budgets after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_contexts
repair_hold
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def

set stage cts
source flow/report.tcl
source flow/clock_report.tcl
