# scan chains by location
# the flops are cut into as many vertical strips as there are chains, with equal counts; each chain
# climbs the west half of its strip and comes down the east half, so both its ends lie at the south edge
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# a driver left with no load goes, and so does the tie cell or buffer before it
proc drop_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]

  set previous [port_net $block "scan_in\[[expr {$first_chain + $chain}]\]"]
  foreach flop [concat $up $down] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_link_${chain}_[llength [$previous getITerms]]_[$inst getId]"]
  }

  set output [$block findBTerm "scan_out\[[expr {$first_chain + $chain}]\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old ne "NULL"} {
    drop_unloaded $old
  }
  puts "scan chain [expr {$first_chain + $chain}]: [llength $strip] flops"
}
