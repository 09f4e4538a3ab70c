# top registers that feed partition pins, beside those pins
# left free, the placer pulls each hop of the codebook broadcast halfway between the hop before it and
# the stage that it feeds, so some slots read their cb_* pins over a wire as long as a stage, and the
# credit relay's last hop can stand a stage away from the front end's issue_credit pin. Each such
# register, the clock gates that clock only its group and the inverters from it to the pins are bound
# to a box beside the pins: the channel west of each stage for the broadcast, the west strip for the
# credit.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set window [expr {round($::env(FEED_WINDOW) * $units)}]

# drivers on the way from each fed pin to its register, with the group and the loads on the way
set feed_chains [dict create]

# cells from a partition pin back to the register that drives it, through inverters and buffers
proc feed_chain {iterm group} {
  global feed_chains
  set cells {}
  set kept $iterm
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set others {}
    if {[dict exists $feed_chains $driver]} {
      set others [lindex [dict get $feed_chains $driver] 1]
    }
    dict set feed_chains $driver [list $group [concat $others $kept]]
    set cell [$driver getInst]
    lappend cells $cell
    if {[[$cell getMaster] isSequential]} {
      return $cells
    }
    set inputs [lmap input [$cell getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
    if {[llength $inputs] != 1} {
      error "[$cell getName] drives [$iterm getName] through [llength $inputs] inputs"
    }
    set kept [lindex $inputs 0]
    set driver [[$kept getNet] getFirstOutput]
  }
  error "[$iterm getName] is not driven by a register"
}

# a clock gate joins the group whose registers are all its loads
proc own_gates {registers} {
  set gates {}
  foreach inst $registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      continue
    }
    set gate [$driver getInst]
    if {$gate in $gates} {
      continue
    }
    set only 1
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $registers} {
        set only 0
      }
    }
    if {$only} {
      lappend gates $gate
    }
  }
  return $gates
}

# box from x_low to x_high, around the pins in y by the window
proc bind_feed {group pins x_low x_high insts} {
  global block window units
  set low [tcl::mathfunc::min {*}[lmap iterm $pins { [$iterm getBBox] yMin }]]
  set high [tcl::mathfunc::max {*}[lmap iterm $pins { [$iterm getBBox] yMax }]]
  set die [$block getDieArea]
  set bottom [expr {max([$die yMin], $low - $window)}]
  set top [expr {min([$die yMax], $high + $window)}]
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $bottom $x_high $top
  set members [odb::dbGroup_create $region $group]
  foreach inst [lsort -unique $insts] {
    $members addInst $inst
  }
  puts [format "%s: %d cells, x %.3f to %.3f um, y %.3f to %.3f um" $group [llength [lsort -unique $insts]] \
    [expr {$x_low / double($units)}] [expr {$x_high / double($units)}] [expr {$bottom / double($units)}] [expr {$top / double($units)}]]
}

# once the scan chains are stitched, every load but those on the way to the pins goes behind a buffer
# of its own, the next hop's registers and the scan chain among them, and the nets on the way are kept
# as built; repair would otherwise string the next hop's buffers into them, and place the inverter far off
proc keep_feed_wires {} {
  global block feed_chains
  set count 0
  dict for {driver entry} $feed_chains {
    lassign $entry group kept
    set net [$driver getNet]
    set far {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && $load ni $kept} {
        lappend far [get_pins [$load getName]]
      }
    }
    if {[llength $far]} {
      set buffer [insert_buffer -buffer_cell $::env(FEED_BUFFER) -load_pins $far -buffer_name feed_far \
        -load_pins_on_diff_nets]
      [$block findGroup $group] addInst [$block findInst [get_full_name $buffer]]
      incr count
    }
    $net setDoNotTouch 1
  }
  puts "fed pins: [dict size $feed_chains] nets kept as built, $count buffers to far loads"
}
lappend after_stitch keep_feed_wires

# broadcast
# a field of w bits has its registers numbered 0 to 4 w - 1, hop h holding h w to h w + w - 1;
# synthesis drops the bits that nothing reads, so w comes from the highest number
set stages {u_stage1 u_stage2 u_stage3 u_stage4}
set feeders [concat u_front [lrange $stages 0 end-1]]
set fields [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_broadcast\.(cb_\w+|hop_write)\\?\[(\d+)\\?\]} [$inst getName] -> field index]} {
    dict lappend fields $field [list $index $inst]
  }
}
if {[dict size $fields] != 6} {
  error "broadcast fields found: [dict keys $fields]"
}
set hops [dict create]
dict for {field registers} $fields {
  set last [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 0 }]]
  if {($last + 1) % [llength $stages]} {
    error "broadcast field $field ends at register $last, which is no whole number of hops"
  }
  set width [expr {($last + 1) / [llength $stages]}]
  foreach register $registers {
    lassign $register index inst
    dict lappend hops [expr {$index / $width}] $inst
  }
}

foreach hop {0 1 2 3} feeder $feeders stage $stages {
  set registers [dict get $hops $hop]
  set insts [concat $registers [own_gates $registers]]
  set pins [lmap iterm [[$block findInst $stage] getITerms] {
    expr {[string match cb_* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
  }]
  foreach iterm $pins {
    set chain [feed_chain $iterm broadcast_hop$hop]
    if {[lindex $chain end] ni $registers} {
      error "[$iterm getName] is not driven by a register of hop $hop"
    }
    lappend insts {*}$chain
  }
  set west [expr {[[[$block findInst $feeder] getBBox] xMax] + $halo}]
  set east [expr {[[[$block findInst $stage] getBBox] xMin] - $halo}]
  bind_feed broadcast_hop$hop $pins $west $east $insts
}

# credit
# the relay's last hop drives the front end's issue_credit pin on its west edge
set front [$block findInst u_front]
set pins [list [$front findITerm issue_credit]]
set chain [feed_chain [lindex $pins 0] credit_relay]
if {![string match u_credit_relay.* [[lindex $chain end] getName]]} {
  error "issue_credit is driven by [[lindex $chain end] getName], not by the credit relay"
}
bind_feed credit_relay $pins [[$block getDieArea] xMin] [expr {[[$front getBBox] xMin] - $halo}] \
  [concat $chain [own_gates [lrange $chain end end]]]
