# timing of the stage at each corner
# the caller names the stage in $stage and, in a session with corners, lists them in $corners
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
if {![info exists corners]} {
  set corners {}
}
set scenes [expr {[llength $corners] ? $corners : {{}}}]

foreach corner $scenes {
  set which [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set name [expr {$corner eq "" ? $stage : "$stage.$corner"}]
  report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 {*}$which > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 {*}$which > $reports/$name.hold.rpt
  report_tns -digits 1 > $reports/$name.tns.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt

# cells by kind and threshold
# utilization is the project's figure: cells and taps over the core outside macros and their halos
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo_x [expr {$::env(MACRO_HALO) * $units}]
set halo_y [expr {$::env(MACRO_HALO) / 2.0 * $units}]
set core [$block getCoreArea]
set blocked 0.0
set cell_area 0.0
array set count {cells 0 flops 0 gates 0 buffers 0 taps 0 fillers 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set width [expr {min([$core xMax], [$box xMax] + $halo_x) - max([$core xMin], [$box xMin] - $halo_x)}]
    set height [expr {min([$core yMax], [$box yMax] + $halo_y) - max([$core yMin], [$box yMin] - $halo_y)}]
    set blocked [expr {$blocked + double($width) * $height}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name]} {
    incr count(fillers)
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr count(taps)
    continue
  }
  incr count(cells)
  if {[string match SDFH* $name]} { incr count(flops) }
  if {[string match ICG* $name]} { incr count(gates) }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} { incr count(buffers) }
  regexp {_(L|R|SL)$} $name -> flavour
  incr count($flavour)
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]

set summary [open $reports/$stage.summary.txt w]
if {[llength $corners]} {
  set setup_corner [lindex $corners 0]
  puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at %s" [worst_slack -max -corner $setup_corner] \
    [total_negative_slack -max -corner $setup_corner] $setup_corner]
  foreach context $::env(REPAIR_CONTEXTS) {
    source $context
    puts $summary [format "setup WNS %.1f ps at %s with %s" [worst_slack -max -corner $setup_corner] $setup_corner [file tail $context]]
    unset_case_analysis [all_inputs]
    read_sdc $::env(SDC_FUNC)
  }
  puts $summary "hold WNS [join [lmap corner $corners { format {%.1f ps at %s} [worst_slack -min -corner $corner] $corner }] {, }]"
} else {
  puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
puts $summary [format "cells %d (flops %d, clock gates %d, buffers and inverters %d), taps %d" \
  $count(cells) $count(flops) $count(gates) $count(buffers) $count(taps)]
puts $summary [format "LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $count(L) / $count(cells)}] [expr {100.0 * $count(R) / $count(cells)}] [expr {100.0 * $count(SL) / $count(cells)}]]
puts $summary [format "utilization %.1f%% (cells and taps %.1f um2 over %.1f um2)" $utilization \
  [expr {$cell_area / $units / $units}] [expr {($core_area - $blocked) / $units / $units}]]
close $summary
