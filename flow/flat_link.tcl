# the unit linked from the top's netlist and its partitions' netlists; returns the partition instances
proc link_unit {libraries netlists top masters} {
  foreach lib $libraries {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -hier $top

  set partitions {}
  foreach master $masters {
    foreach instance [get_cells -filter "ref_name == $master" *] {
      lappend partitions [get_full_name $instance]
    }
  }
  return $partitions
}
