# the level's slack and the change's own paths, timed as sign-off times them
set ::eco_corner $::env(ECO_CORNER)
set ::eco_mode $::env(ECO_MODE)
set ::eco_spef $::env(ECO_SPEF)
source flow/signoff_constraints.tcl
set resolved [file rootname $::env(ECO_REPORT)]
signoff_constraints $::env(BUILD_DIR)/final.def $::eco_spef $::eco_mode $::eco_corner $resolved.sdc $resolved.sdc.log
source flow/eco_timing.tcl

set report [open $::env(ECO_REPORT) w]
puts $report [format "%s %s: setup %.1f ps, hold %.1f ps over the level" $::eco_mode $::eco_corner \
  [worst_slack -max] [worst_slack -min]]

# paths through the new cells, or the output pins that ECO_THROUGH names
# in shift mode scan_en holds every new AND of a partition's ECO at 0, so only the functional mode times them
set named [expr {[info exists ::env(ECO_THROUGH)] && $::env(ECO_THROUGH) ne ""}]
set through [expr {$named ? $::env(ECO_THROUGH) : {*eco_*/Y}}]
set outputs [get_pins -quiet $through]
if {![llength $outputs]} {
  error "eco timing: no new cell in the database"
}
if {$named && [llength $outputs] != [llength $through]} {
  error "eco timing: [llength $outputs] of the [llength $through] pins of ECO_THROUGH found"
}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -through $outputs -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $report "$side: no path through the new cells"
    continue
  }
  set slacks [lsort -real [lmap path $paths { expr {[$path slack] * 1e12} }]]
  puts $report [format "%s: %d endpoints through the new cells, worst slack %.1f ps" $side [llength $paths] [lindex $slacks 0]]
}

# data pins of every flop on the clock leaves that the flops of ECO_LEAVES joined, whose arrival the
# join moved, and the new chain links into them
if {[info exists ::env(ECO_LEAVES)] && $::env(ECO_LEAVES) ne ""} {
  set pins {}
  foreach name $::env(ECO_LEAVES) {
    set clock [get_pins -quiet $name/CLK]
    if {![llength $clock]} {
      error "eco timing: no flop $name with a clock pin"
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == input"] {
      foreach pin {D SI} {
        lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $load]]/$pin]
      }
    }
  }
  foreach side {max min} {
    set slacks [lsort -real [lmap pin $pins { get_property $pin slack_$side }]]
    puts $report [format "%s: %d data pins on the joined leaves, worst slack %.1f ps" $side [llength $pins] [lindex $slacks 0]]
  }
}
close $report
report_checks -through $outputs -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > [file rootname $::env(ECO_REPORT)].setup.rpt
report_checks -through $outputs -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > [file rootname $::env(ECO_REPORT)].hold.rpt
