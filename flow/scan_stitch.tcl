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

# chain heads
# a flop that samples a unit scan input starts a partition's chain; it shifts that same input, so
# its SI joins its D and it stays off the level's own chains
set heads 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [llength [lmap bterm [$data getBTerms] { expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]} }]]} {
    [$inst findITerm SI] connect $data
    incr heads
  }
}
puts "partition chain heads: $heads"

# a chain head's register stands beside the partition pin that it feeds, so its edge would reach the
# pin a little sooner than the port budgets' margin; a delay cell ahead of each such pin holds it back,
# and is kept from the repairs, which would take it out again
if {$heads && [info exists ::env(SCAN_HEAD_DELAY)] && $::env(SCAN_HEAD_DELAY) ne ""} {
  set pins [get_pins -quiet */scan_in*]
  foreach pin $pins {
    set cell [insert_buffer -buffer_cell $::env(SCAN_HEAD_DELAY) -load_pins $pin -buffer_name scan_head_delay]
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
  }
  puts "delay cells ahead of partition scan inputs: [llength $pins]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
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

# unit scan inputs
# a unit scan input counts from the mean clock with a zero minimum, and the register that it feeds
# may be clocked up to the port-register target after that mean; each input reaches its registers
# through a delay cell, kept from the repairs
if {[info exists ::env(SCAN_INPUT_DELAY)] && $::env(SCAN_INPUT_DELAY) ne ""} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] { get_pins [$iterm getName] }]
    set cell [insert_buffer -buffer_cell $::env(SCAN_INPUT_DELAY) -load_pins $loads -buffer_name scan_input_delay]
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    incr count
  }
  puts "delay cells behind unit scan inputs: $count"
}
