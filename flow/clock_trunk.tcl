set stage_input 3_2_place
set clock_built 0
source flow/stage_open.tcl
source flow/port_hold.tcl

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
  # the net takes a name of its own, since a netlist may not give a wire and an instance one name
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# edits of the trunk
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

# a buffer ahead of every load of a net, or of one pin of it, beside a given place
proc delay_net {net master name x y {pin {}}} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {$pin ne ""} {
    set output [trunk_buffer $name $master $x $y $net]
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $output
    $inst setDoNotTouch $kept
    $net setDoNotTouch $held
    return [lindex $::trunk_cells end]
  }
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

# the nodes on the way to the westmost stage pin
set stage_path {}
proc partition_tree {pins input depth} {
  if {[llength $pins] == 1} {
    attach_driver [lindex $pins 0] $input
    if {[llength $::stage_path] == $depth} {
      lappend ::stage_path [pin_x [lindex $pins 0]]
    }
    return 0
  }
  set xs [lmap iterm $pins { pin_x $iterm }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  if {[llength $::stage_path] == $depth} {
    lappend ::stage_path $x
  }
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

# other partitions
# a partition of another master is reached from the clock port's net, beside the partition root, by a
# chain of two cells more than the stage tree has levels, evenly spaced from the clock pin toward its pin.
# Its wire is longer than the stage pins' and wire is a larger share of a path's delay at FF than at SS,
# so the chain is split into short stretches, which keeps the SS and FF errors of its registers close;
# its cells are sized below to bring its registers to the stage's
set chains {}
foreach iterm $others {
  set target [pin_x $iterm]
  set input $clock_net
  set chain {}
  set links [expr {$levels + 2}]
  for {set step 0} {$step < $links} {incr step} {
    set x [expr {$port_x + ($target - $port_x) * $step / double($links)}]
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

proc middle_y {inst} {
  micron [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
}
# the port registers of each place, and the registers that drive partition inputs, get taps of their
# own, one for those on the clock and one for the gates that clock them, since the port budgets count
# from the mean arrival and the trunk can then set theirs directly, and a tree over flops alone or
# gates alone keeps its sinks closest together
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set partition_inputs {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend partition_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
  [get_fanin -to $partition_inputs -startpoints_only -only_cells]] {
  dict set port_cells [string map {\\ {}} [get_full_name $cell]] 1
}
proc port_sink {inst} {
  if {[dict exists $::port_cells [string map {\\ {}} [$inst getName]]]} {
    return 1
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[dict exists $::port_cells [string map {\\ {}} [[$load getInst] getName]]]} {
        return 1
      }
    }
  }
  return 0
}

# clock gates
# a gate whose registers are flops alone and lie close together drives them itself, as in the
# partitions; every other gate gets a tree of its own
set leaves {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set boxes [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : [[$iterm getInst] getBBox]} }]
  set others [lmap iterm [$net getITerms] {
    expr {[$iterm getInst] eq $inst || ([[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]) ? [continue] : $iterm}
  }]
  set xs [lmap box $boxes { $box xMin }]
  set ys [lmap box $boxes { $box yMin }]
  set span [expr {[llength $boxes] ? double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units : 0}]
  if {![llength $others] && [llength $boxes] <= $::env(CTS_LEAF_GATE_LOADS) && $span <= $::env(CTS_LEAF_GATE_SPAN)} {
    lappend leaves [$inst getName]
  } else {
    lappend gated [$net getName]
  }
}

# the gates of port registers with trees of their own take taps apart from those that drive their
# flops directly, since the tree builder balances the two kinds of branch under one tap only coarsely
# and left partition drivers 60 ps apart
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq $trunk_cell || [string match clock_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set group [group_of [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [middle_y $inst]]
  if {[port_sink $inst]} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set group ${group}_ports
    } elseif {[$inst getName] in $leaves} {
      set group ${group}_gated_ports
    } else {
      set group ${group}_tree_gated_ports
    }
  }
  dict lappend groups $group $iterm
}

# a group with fewer sinks than CLOCK_TAP_MIN_SINKS joins the largest group of its place, of its own
# kind where there is one, since each tap costs a buffer, the tree's root and delay cells at every edge.
# A group of port clock gates joins only gates, and keeps its own tap otherwise: a leaf gate of port
# registers that joined a tap of free port registers came out 30 ps ahead of them, since the tree
# builder balances the two kinds of branch only coarsely.
proc tap_kind {group} {
  regexp {(_tree_gated_ports|_gated_ports|_ports)$} $group -> kind
  expr {[info exists kind] ? $kind : ""}
}
set places {}
dict for {group iterms} $groups {
  regexp {^([a-z]+[0-9]*)} $group -> place
  dict lappend places $place $group
}
foreach group [dict keys $groups] {
  set iterms [dict get $groups $group]
  if {[llength $iterms] >= $::env(CLOCK_TAP_MIN_SINKS)} {
    continue
  }
  regexp {^([a-z]+[0-9]*)} $group -> place
  set kind [tap_kind $group]
  set others [lmap other [dict get $places $place] { expr {$other ne $group && [dict exists $groups $other] ? $other : [continue]} }]
  set same [lmap other $others { expr {[tap_kind $other] eq $kind ? $other : [continue]} }]
  set ports [lmap other $others { expr {[string match *ports $other] == [string match *ports $group] ? $other : [continue]} }]
  if {[llength $same]} {
    set candidates $same
  } elseif {[string match *gated_ports $group]} {
    set candidates [lmap other $others { expr {[string match *gated_ports $other] ? $other : [continue]} }]
  } else {
    set candidates [expr {[llength $ports] ? $ports : $others}]
  }
  if {![llength $candidates]} {
    continue
  }
  set target [lindex [lsort -command {apply {{a b} {expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}}}} $candidates] 0]
  dict set groups $target [concat [dict get $groups $target] $iterms]
  dict unset groups $group
}

# a strip or channel with more sinks than CLOCK_TAP_SINKS is cut across into bands of equal count,
# one tap each, so that no tree under a tap spans the partitions' height with many sinks
set limit $::env(CLOCK_TAP_SINKS)
set banded {}
dict for {group iterms} $groups {
  set bands [expr {[string match south* $group] ? 1 : int(ceil([llength $iterms] / double($limit)))}]
  if {$bands < 2} {
    dict set banded $group $iterms
    continue
  }
  set sorted [lsort -real -index 0 [lmap iterm $iterms { list [middle_y [$iterm getInst]] $iterm }]]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $sorted] / $bands}]
    set last [expr {($band + 1) * [llength $sorted] / $bands - 1}]
    dict set banded ${group}_$band [lmap item [lrange $sorted $first $last] { lindex $item 1 }]
  }
}
set groups $banded

set members {}
dict for {group iterms} $groups {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    dict set members [$inst getName] $group
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          dict set members [[$load getInst] getName] $group
        }
      }
    }
  }
}

# taps
# each group's tap stands in the strip below the middle of its sinks, and the tree builder grows the
# group's own tree from there, since a long wire up a channel to a tap came out up to 15 ps earlier
# routed than estimated; the taps hang on a trunk of their own in the lower rows of the strip
set taps {}
dict for {group iterms} $groups {
  set xs [lmap iterm $iterms { micron [expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2}] }]
  set ys [lmap iterm $iterms { micron [expr {([[[$iterm getInst] getBBox] yMin] + [[[$iterm getInst] getBBox] yMax]) / 2}] }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend taps [list $group $x $y $iterms]
}
set taps [lsort -real -index 1 $taps]

proc make_tap {tap input} {
  lassign $tap group x y iterms
  set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_cell] clock_tap_buffer_$group]
  [$inst findITerm A] connect $input
  lappend ::trunk_cells $inst
  set output [odb::dbNet_create $::block clock_tap_$group]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  set row [expr {int(round($::register_y * $::units / $::row_height)) + 2}]
  $inst setLocation [expr {int(round($x * $::units - $width / 2.0))}] [expr {$row * $::row_height}]
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  dict set ::tap_nets $group [list $input $output $x [micron [[$inst getBBox] yMin]]]
}

# the register trunk halves the strip at every level, with a node at the middle of each half that
# holds taps, down to stretches no wider than CLOCK_TRUNK_SPAN, whose node feeds their taps
proc register_tree {taps low high input level} {
  set x [expr {($low + $high) / 2.0}]
  set output [trunk_buffer clock_trunk_register_${level}_[llength $::trunk_cells] $::trunk_cell $x $::register_y $input]
  if {$high - $low <= $::env(CLOCK_TRUNK_SPAN)} {
    foreach tap $taps {
      make_tap $tap $output
    }
    return
  }
  set west [lmap tap $taps { expr {[lindex $tap 1] < $x ? $tap : [continue]} }]
  set east [lmap tap $taps { expr {[lindex $tap 1] >= $x ? $tap : [continue]} }]
  if {[llength $west]} {
    register_tree $west $low $x $output [expr {$level + 1}]
  }
  if {[llength $east]} {
    register_tree $east $x $high $output [expr {$level + 1}]
  }
}
set tap_nets {}
set register_root [trunk_buffer clock_trunk_register_root $trunk_cell $port_x $register_y $clock_net]
register_tree $taps [micron [$core xMin]] [micron [$core xMax]] $register_root 0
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chain cells
# each chain takes the pair of cells, one for its first cell and one for the rest, that brings its
# partition's registers (pin plus the view's insertion) nearest the stage's registers at both corners,
# the worse of the two errors being the one minimized. A chain whose registers stay later than the
# stage's with its fastest pair loses a cell, nearest its pin first, and is sized again. The partition
# trunk is finished before the register trees, so placement estimates serve.
set chain_cells $::env(CLOCK_TRUNK_CELLS)
proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc registers_at {iterm corner} {
  expr {[clock_at [pin_of $iterm] $corner] + [partition_insertion $iterm $corner]}
}
proc stage_registers {corner} {
  set times [lmap iterm $::repeated { registers_at $iterm $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set estimate -placement
proc size_chain {chain first rest} {
  foreach inst $chain cell [concat [list $first] [lrepeat [expr {[llength $chain] - 1}] $rest]] {
    $inst swapMaster [$::db findMaster $cell]
  }
  estimate_parasitics $::estimate
}
# the best pair of cells for a chain, with the errors of its partition's registers at SS and FF
proc best_pair {iterm chain aims} {
  set best {}
  foreach first $::chain_cells {
    foreach rest $::chain_cells {
      size_chain $chain $first $rest
      set errors [list [expr {[registers_at $iterm slow] - [lindex $aims 0]}] [expr {[registers_at $iterm fast] - [lindex $aims 1]}]]
      set miss [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $first $rest $errors]
      }
    }
  }
  return $best
}
dict for {iterm chain} $chains {
  set aims [list [stage_registers slow] [stage_registers fast]]
  foreach inst $chain {
    unset_dont_touch [get_cells [$inst getName]]
  }
  while 1 {
    lassign [best_pair $iterm $chain $aims] miss first rest errors
    if {[llength $chain] == 1 || [tcl::mathfunc::min {*}$errors] <= 0} {
      break
    }
    drop_buffer [lindex $chain end]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
    dict set chains $iterm $chain
    estimate_parasitics -placement
  }
  size_chain $chain $first $rest
  hold_trunk
  estimate_parasitics -placement
  puts [format "clock chain to %s: %d cells, %s then %s, its registers %+.1f ps at SS and %+.1f ps at FF from the stage's" \
    [[$iterm getInst] getName] [llength $chain] $first $rest {*}$errors]
}

# register trees
# the gates with trees of their own get them first, and each tap's tree is then built around the
# gates. The trunk above the taps is left as built, and the trees are built without timing, because
# trees that spent skew on the data paths came out up to 90 ps later in one build than in the next.
set_cts_config -leaf_gates $leaves
puts "clock gates as leaves: [llength $leaves], with trees of their own: [llength $gated]"
set tap_skew $::env(CLOCK_TAP_SKEW)
if {[llength $gated]} {
  clock_tree_synthesis -clk_nets $gated -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $tap_skew -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none -no_timing
}
foreach group [dict keys $tap_nets] {
  unset_dont_touch [get_nets [[lindex [dict get $tap_nets $group] 1] getName]]
}

# the port taps get trees of their own after the others, so that no cell of the register taps'
# trees is shared with them
set port_taps [lmap {group info} $tap_nets { expr {[string match *ports* $group] ? [[lindex $info 1] getName] : [continue]} }]
set other_taps [lmap {group info} $tap_nets { expr {[string match *ports* $group] ? [continue] : [[lindex $info 1] getName]} }]
# the register taps' trees may leave the registers behind a clock gate later than the free ones, since
# the port budgets count only from the port and partition driver taps, and sign-off times the rest
set balance [expr {$::env(CLOCK_REGISTER_TAPS_BALANCED) ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -clk_nets $other_taps -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $tap_skew -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none -no_timing {*}$balance \
  -sink_clustering_size $::env(CLOCK_TAP_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_TAP_CLUSTER_DIAMETER)
if {[llength $port_taps]} {
  clock_tree_synthesis -clk_nets $port_taps -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $tap_skew -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none -no_timing \
    -sink_clustering_size $::env(CLOCK_TAP_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_TAP_CLUSTER_DIAMETER)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# a leaf gate whose edge at SS comes out slower than the tree's aim is sized up
estimate_parasitics -placement
set resized 0
foreach cell $::env(CTS_LEAF_GATE_CELLS) {
  foreach name $leaves {
    if {[get_property [get_pins $name/GCLK] slew_max_rise] > $::env(CTS_MAX_SLEW)} {
      [$block findInst $name] swapMaster [$db findMaster $cell]
      incr resized
    }
  }
  estimate_parasitics -placement
}
puts "leaf gates sized up: $resized"

source flow/scan_order.tcl

# routed estimates
# the trunk is trimmed on global routes, since the placement's estimates of the long wires to the
# taps differ from the routed layout by up to 15 ps, which is most of the port registers' 20 ps
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route
estimate_parasitics -global_routing

# each chain is sized again on the global routes, whose long wires to the partition's pin read several
# ps slower than the placement's estimate, and more so at FF, where wire is a larger share of the delay
set estimate -global_routing
dict for {iterm chain} $chains {
  foreach inst $chain {
    unset_dont_touch [get_cells [$inst getName]]
  }
  lassign [best_pair $iterm $chain [list [stage_registers slow] [stage_registers fast]]] miss first rest errors
  size_chain $chain $first $rest
  puts [format "clock chain to %s on global routes: %s then %s, its registers %+.1f ps at SS and %+.1f ps at FF from the stage's" \
    [[$iterm getInst] getName] $first $rest {*}$errors]
}
hold_trunk
estimate_parasitics -global_routing

proc partition_aim {corner} {
  set total 0.0
  foreach iterm $::partition_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set total [expr {$total + [clock_at [get_pins $name] $corner] + [partition_insertion $iterm $corner]}]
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

# delay toward the aim
# the top's registers must reach, on average, the mean at which the partitions clock theirs; a group
# ahead of that gets delay cells ahead of its tap, and the partition trunk gets them when the
# latest port group is already past the aim
set delay_cells $::env(CLOCK_TRUNK_DELAY_CELLS)
proc arrival_shift {net master name x y probe amount {pin {}}} {
  set base [clock_at $probe slow]
  global_route -start_incremental
  set inst [delay_net $net $master $name $x $y $pin]
  detailed_placement
  global_route -end_incremental
  set best [list NULL [expr {abs($amount)}]]
  foreach cell $::delay_cells {
    $inst swapMaster [$::db findMaster $cell]
    estimate_parasitics -global_routing
    set miss [expr {abs([clock_at $probe slow] - $base - $amount)}]
    if {$miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  if {[lindex $best 0] eq "NULL"} {
    global_route -start_incremental
    drop_buffer $inst
    global_route -end_incremental
    set ::trunk_cells [lrange $::trunk_cells 0 end-1]
    estimate_parasitics -global_routing
    return 0
  }
  $inst swapMaster [$::db findMaster [lindex $best 0]]
  estimate_parasitics -global_routing
  return [expr {[clock_at $probe slow] - $base}]
}

set aim [partition_aim slow]
set means [group_means slow]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set latest_port [tcl::mathfunc::max 0.0 {*}[dict values [dict filter $means key *_ports]]]
puts [format "clock aim: partitions' registers at %.1f ps at SS, the top's groups at %s" $aim \
  [join [lmap {group mean} $means { format "%s %.1f" $group $mean }] {, }]]

# only a port group later than the aim delays the partitions, since another group moves the mean
# by its share alone
set added 0
while {$latest_port > $aim + 2} {
  set net [[$hub findITerm A] getNet]
  set shift [arrival_shift $net [lindex $delay_cells 0] clock_trunk_partition_delay[incr added] $port_x $partition_y \
    [get_pins [$hub getName]/A] [expr {$latest_port - $aim}]]
  if {$shift <= 0} {
    break
  }
  set aim [expr {$aim + $shift}]
}
# the taps' trees read up to 25 ps faster at SS on sign-off's extraction after routing than on the
# global routes, so the taps aim later by an allowance and are set again after routing by the flavors
# of their delay cells (flow/detail_route_top.tcl), which can take delay off but add little
set tap_allowance $::env(CLOCK_TAP_ROUTE_ALLOWANCE)
set added 0
while {$latest < $aim + $tap_allowance - 2} {
  foreach iterm [$register_root getITerms] {
    if {![$iterm isOutputSignal]} {
      set spine [$iterm getInst]
    }
  }
  set shift [arrival_shift $register_root [lindex $delay_cells 0] clock_trunk_register_delay[incr added] \
    $port_x $register_y [get_pins [$spine getName]/A] [expr {$aim + $tap_allowance - $latest}]]
  if {$shift <= 0} {
    break
  }
  set latest [expr {$latest + $shift}]
  set means [dict map {group mean} $means { expr {$mean + $shift} }]
}

# each tap is brought up to the aim, and the arrivals are taken again for a second round, since a
# new delay cell moves the routes of its neighbours a little; every new cell is legalized at once,
# because a chain of cells stacked on one place reads faster than the routed chain
set step 0
foreach round {1 2} {
  set aim [partition_aim slow]
  dict for {group mean} [group_means slow] {
    lassign [dict get $tap_nets $group] net output x y
    set probe [get_pins clock_tap_buffer_$group/A]
    set needed [expr {$aim + $tap_allowance - $mean}]
    while {$needed > 2} {
      # the delay cells go ahead of the tap's own input, since its trunk node feeds other taps too
      set tap_pin [[$block findInst clock_tap_buffer_$group] findITerm A]
      set shift [arrival_shift [$tap_pin getNet] [lindex $delay_cells 0] \
        clock_tap_delay_${group}_[incr step] $x $y $probe $needed $tap_pin]
      if {$shift <= 0} {
        break
      }
      set needed [expr {$needed - $shift}]
    }
  }
}

foreach corner {slow fast} {
  puts [format "clock trunk at %s: partition pins spread %.1f ps, aim %.1f ps, groups %s" $corner [partition_spread $corner] \
    [partition_aim $corner] [join [lmap {group mean} [group_means $corner] { format "%s %.1f" $group $mean }] {, }]]
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
hold_trunk

source flow/cts_end.tcl
