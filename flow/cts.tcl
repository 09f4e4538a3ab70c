set stage_input 3_2_place
set clock_built 0
source flow/stage_open.tcl

# clock wires
# the tree runs on M5 and above, so it is estimated with M5's values rather than the platform's mean
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# partition clock pins
if {[info exists ::env(PARTITION_CLOCK_DRIVER)] && $::env(PARTITION_CLOCK_DRIVER) ne ""} {
  source flow/clock_partitions.tcl
}

# clock gates as leaves
# left to the tree builder, every clock gate drives a BUFx12 of its own that drives its few registers;
# a gate whose registers are flops alone and lie close together drives them itself instead
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
      set xs {}
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  if {[llength $xs] <= $::env(CTS_LEAF_GATE_LOADS) && $span <= $::env(CTS_LEAF_GATE_SPAN)} {
    lappend leaves [$inst getName]
  }
}
set_cts_config -leaf_gates $leaves
puts "clock gates as leaves: [llength $leaves]"

# tree
# a leaf gate drives its registers itself, so one whose edge at SS comes out slower than the tree's aim
# is sized up, and the tree is built again around the new sizes
proc build_tree {} {
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
build_tree
set resized 0
foreach cell $::env(CTS_LEAF_GATE_CELLS) {
  foreach name $leaves {
    if {[get_property [get_pins $name/GCLK] slew_max_rise] > $::env(CTS_MAX_SLEW)} {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $cell]
      incr resized
    }
  }
  estimate_parasitics -placement
}
puts "leaf gates sized up: $resized"
if {$resized} {
  build_tree
}
if {[info exists ::env(CLOCK_INSERTION)] && $::env(CLOCK_INSERTION) ne ""} {
  set ::clock_tree_built 1
  source flow/clock_insertion.tcl
}

source flow/cts_end.tcl
