# clock insertion
# the top balances the partitions' registers with its own through the views' insertion delays, and
# its partition clock pins must lie close together (specification, Clock distribution), so every
# partition's tree is brought up to one mean insertion at SS by buffers ahead of its root; each
# buffer takes the cell, or none, that brings the mean nearest the aim
source flow/clock_delay.tcl
set aim $::env(CLOCK_INSERTION)
set root_net [get_nets -of_objects [get_ports clk]]
proc insertion {} {
  estimate_parasitics -placement
  ::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]
}

set before [insertion]
set mean $before
set added {}
while {$mean < $aim} {
  set buffer [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell [lindex $::env(CLOCK_INSERTION_CELLS) 0] \
    -net $root_net -buffer_name clock_insertion -net_name clock_insertion]]]
  set best [list none $mean]
  foreach cell $::env(CLOCK_INSERTION_CELLS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set found [insertion]
    if {abs($found - $aim) < abs([lindex $best 1] - $aim)} {
      set best [list $cell $found]
    }
  }
  if {[lindex $best 0] eq "none"} {
    remove_clock_buffer $buffer
    break
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend added [lindex $best 0]
  set mean [lindex $best 1]
  set root_net [get_nets -of_objects [get_pins [$buffer getName]/Y]]
}
set mean [insertion]
puts [format "clock insertion: mean %.1f ps at SS before, %.1f after, aim %.1f, buffers ahead of the root: %s" \
  $before $mean $aim [expr {[llength $added] ? [join $added {, }] : "none"}]]
