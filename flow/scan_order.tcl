# the top's chains in clock order
# each chain keeps its flops, its ends and its wiring, and its flops are put in order of their leaf
# clock net, so that a flop's scan input comes from a flop on the same leaf buffer wherever possible
# and shift hold needs no delay cell there. The leaves follow one another in the chain's own order.
# The chain's first flop stays first and its last flop last, with their leaves, since the scan input
# reaches the one and the other drives the scan output, and both hang on port taps.
# the flop whose scan input hangs on a net, through buffers
proc scan_next {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# the chains' own names stay inside this proc, since the clock script sources it
proc order_scan_chains {} {
  set scan_block [ord::get_db_block]
  set reordered 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$scan_block findBTerm "scan_in\[[expr {$::env(SCAN_FIRST_CHAIN) + $chain}]\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan order: no net on scan_in\[[expr {$::env(SCAN_FIRST_CHAIN) + $chain}]\]"
    }

    # the chain as stitched, each flop with the net at its scan input
    set flops {}
    set inputs {}
    set next [scan_next [$port getNet]]
    while {[llength $next]} {
      lassign $next inst net
      if {[dict exists $inputs [$inst getName]]} {
        error "scan order: chain $chain loops at [$inst getName]"
      }
      lappend flops $inst
      dict set inputs [$inst getName] $net
      set next [scan_next [[$inst findITerm QN] getNet]]
    }
    if {[llength $flops] < 2} {
      error "scan order: chain $chain has [llength $flops] flops"
    }

    # what each flop drives toward the next one
    set outputs {}
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
      dict set outputs [[lindex $flops $i] getName] [dict get $inputs [[lindex $flops $i+1] getName]]
    }
    set head [dict get $inputs [[lindex $flops 0] getName]]
    set last [lindex $flops end]

    # leaves in the order of their flops' mean place in the chain
    set leaves {}
    set index 0
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set first [lindex $flops 0]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set ranked {}
    dict for {leaf members} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
      lappend ranked [list [expr {$leaf eq $last_leaf ? 1e9 : $leaf eq $first_leaf ? -1e9 : $mean}] $leaf]
    }
    set order [list $first]
    foreach item [lsort -real -index 0 $ranked] {
      foreach member [dict get $leaves [lindex $item 1]] {
        if {[lindex $member 1] ne $last && [lindex $member 1] ne $first} {
          lappend order [lindex $member 1]
        }
      }
    }
    lappend order $last

    # new links
    set previous $head
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $previous} {
        $scan_input disconnect
        $scan_input connect $previous
        incr reordered
      }
      if {$inst ne $last} {
        set previous [dict get $outputs [$inst getName]]
      }
    }
    set steps 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} {
        incr steps
      }
    }
    puts "scan chain [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]: [llength $order] flops on [dict size $leaves] leaves, $steps steps between leaves"
  }
  puts "scan order: $reordered scan inputs moved"
}
order_scan_chains
