set build $::env(BUILD_DIR)

set corners {slow fast}
source flow/corners.tcl
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set log [open $reports/eco_place.txt w]

# incremental global route
# the router tracks every net that the edits below touch, and routes only those at the end
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# scan_en and its buffer tree
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}
# the inverters load only branches behind a buffer of the tree, since a load on the port's own net
# would raise the partition pin's capacitance that the top was built against
set port_net [[$block findBTerm scan_en] getNet]
set scan_nets [lrange [tree_nets $port_net] 1 end]
if {![llength $scan_nets]} {
  error "scan_en has no buffered branch"
}

# nearest point of a net to a place: its driver's or one of its loads' pins
proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found ix iy
      if {!$found} {
        continue
      }
      set d [distance $x $y $ix $iy]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

source flow/free_sites.tcl
set runs [filler_runs]

# new cell placed in a free gap near a point
proc add_cell {name master_name x y} {
  global block log units new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  lassign [take_gap [$master getWidth] $x $y] gx gy orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $gx $gy
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  puts $log [format "%-48s %-22s at %8.3f %8.3f, %6.2f um from its target" $name $master_name \
    [expr {double($gx) / $units}] [expr {double($gy) / $units}] [expr {double([distance $x $y $gx $gy]) / $units}]]
  return $inst
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "no pin $name on [$inst getName]"
}

# gating of the macro enables
# each macro gets one inverter of the nearest scan_en branch, and each named enable pin an AND of
# its old net with that inverter, both in free sites beside the macro's pins
set touched {}
set new_cells {}
set added 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set prefix [regsub {\.[^.]*$} [$macro getName] ""]
  set pins [lmap name $::env(ECO_PINS) { expr {[catch {pin_of $macro $name} iterm] ? [continue] : $iterm} }]
  if {![llength $pins]} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found px py

  set branch [nearest_net $scan_nets $px $py]
  set inverter [add_cell $prefix.eco_scan_en_inverter $::env(ECO_INVERTER) $px $py]
  set inverted [odb::dbNet_create $block $prefix.eco_scan_en_n]
  [pin_of $inverter A] connect $branch
  [pin_of $inverter Y] connect $inverted
  lappend touched $branch $inverted
  incr added

  foreach iterm $pins {
    set pin [[$iterm getMTerm] getName]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found px py
    set gate [add_cell $prefix.eco_${pin}_gate $::env(ECO_GATE) $px $py]
    set gated [odb::dbNet_create $block $prefix.eco_$pin]
    $iterm disconnect
    [pin_of $gate A] connect $old
    [pin_of $gate B] connect $inverted
    [pin_of $gate Y] connect $gated
    $iterm connect $gated
    lappend touched $old $gated
    incr added
  }
}
global_connect
if {$added == 0} {
  error "no macro pin of $::env(ECO_PINS) found"
}
puts $log "cells added: $added"

# wires of the touched nets
# a net whose pins changed loses its old wire, and the router wires it again
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $log "nets to route: $rerouted"
check_placement -verbose

write_db $build/eco_place.odb
write_def $build/eco_place.def

global_route -end_incremental -verbose -congestion_report_file $reports/eco_congestion.rpt
write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def

# timing of the change on routed estimates
estimate_parasitics -global_routing
set outputs [get_pins {*eco_*/Y}]
puts $log "new cell outputs timed: [llength $outputs]"
report_checks -through $outputs -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_change.slow.setup.rpt
report_checks -through $outputs -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_change.fast.hold.rpt
close $log
set stage eco_grt
source flow/report.tcl
