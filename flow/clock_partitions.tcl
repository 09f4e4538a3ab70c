# partition clock drivers
# every partition clock pin gets a driver of its own, all of one cell, placed in the south strip right
# under the pin, so that each pin sees the same edge from the same short wire. The tree then reaches the
# drivers' inputs, and as the partitions behind them are alike it balances the drivers' inputs alike.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {![llength $partition_pins]} {
  error "no partition clock pin on net [$clock_net getName]"
}

set partition_drivers {}
foreach iterm $partition_pins {
  set instance [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] - 2 * $row_height) / double($units)}]
  set driver [insert_buffer -buffer_cell $::env(PARTITION_CLOCK_DRIVER) -load_pins [get_pins $instance/[[$iterm getMTerm] getName]] \
    -location [list $x $y] -buffer_name clock_driver_$instance -net_name clock_$instance]
  lappend partition_drivers $driver
  puts "partition clock driver [get_full_name $driver] at ($x, $y) for $instance"
}

# the tree must neither size nor move the drivers
detailed_placement
foreach driver $partition_drivers {
  set_dont_touch $driver
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  [[ord::get_db_block] findInst [get_full_name $driver]] setPlacementStatus FIRM
}
