# broadcast registers in their channels
# left free, the placer pulls each hop of the broadcast halfway between the hop before it and the
# stage that it feeds, so some slots read their cb_* pins over a wire as long as a stage. Each hop's
# registers, and the clock gates that clock only them, are bound to the channel west of their stage,
# in a window around that stage's cb_* pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set window [expr {round($::env(BROADCAST_WINDOW) * $units)}]
set stages {u_stage1 u_stage2 u_stage3 u_stage4}
set feeders [concat u_front [lrange $stages 0 end-1]]

# registers of each field, hop by hop
# a field of w bits has its registers numbered 0 to 4 w - 1, hop h holding h w to h w + w - 1;
# synthesis drops the bits that nothing reads, so w comes from the highest number
set fields [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_broadcast\.(cb_\w+|hop_write)\\?\[(\d+)\\?\]} [$inst getName] -> field index]} {
    dict lappend fields $field [list $index $inst]
  }
}
if {[dict size $fields] != 6} {
  error "broadcast fields found: [dict keys $fields]"
}
set members [dict create]
dict for {field registers} $fields {
  set last [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 0 }]]
  if {($last + 1) % [llength $stages]} {
    error "broadcast field $field ends at register $last, which is no whole number of hops"
  }
  set width [expr {($last + 1) / [llength $stages]}]
  foreach register $registers {
    lassign $register index inst
    dict lappend members [expr {$index / $width}] $inst
  }
}

# a clock gate joins the hop whose registers are all its loads
proc only_loads {gate insts} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $insts} {
      return 0
    }
  }
  return 1
}

# once the scan chains are stitched, every load but those on the way to the stage goes behind a buffer of
# its own, the next hop's registers and the scan chain among them, and the nets on the way are kept as
# built; repair would otherwise string the next hop's buffers into them, and place the inverter far off
set broadcast_chains [dict create]
proc keep_broadcast_wires {} {
  global block broadcast_chains
  set count 0
  dict for {driver entry} $broadcast_chains {
    lassign $entry hop kept
    set net [$driver getNet]
    set far {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && $load ni $kept} {
        lappend far [get_pins [$load getName]]
      }
    }
    if {[llength $far]} {
      set buffer [insert_buffer -buffer_cell $::env(BROADCAST_BUFFER) -load_pins $far -buffer_name broadcast_far \
        -load_pins_on_diff_nets]
      [$block findGroup broadcast_hop$hop] addInst [$block findInst [get_full_name $buffer]]
      incr count
    }
    $net setDoNotTouch 1
  }
  puts "broadcast: [dict size $broadcast_chains] nets kept as built, $count buffers to far loads"
}
lappend after_stitch keep_broadcast_wires

foreach hop {0 1 2 3} feeder $feeders stage $stages {
  set registers [dict get $members $hop]
  set insts $registers
  foreach inst $registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set gate [$driver getInst]
      if {$gate ni $insts && [only_loads $gate $registers]} {
        lappend insts $gate
      }
    }
  }

  # the inverters and buffers from the hop's registers to the stage's cb_* pins stand beside them
  foreach iterm [[$block findInst $stage] getITerms] {
    if {![string match cb_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set kept $iterm
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set others {}
      if {[dict exists $broadcast_chains $driver]} {
        set others [lindex [dict get $broadcast_chains $driver] 1]
      }
      dict set broadcast_chains $driver [list $hop [concat $others $kept]]
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential]} {
        break
      }
      set inputs [lmap input [$cell getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
      if {[llength $inputs] != 1} {
        error "[$cell getName] drives a cb_* pin of $stage through [llength $inputs] inputs"
      }
      if {$cell ni $insts} {
        lappend insts $cell
      }
      set kept [lindex $inputs 0]
      set driver [[$kept getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [$driver getInst] ni $registers} {
      error "a cb_* pin of $stage is not driven by a register of hop $hop"
    }
  }

  # channel between the feeder's east edge and the stage's west edge, around the stage's cb_* pins
  set west [[[$block findInst $feeder] getBBox] xMax]
  set stage_box [[$block findInst $stage] getBBox]
  set low {}
  set high {}
  foreach iterm [[$block findInst $stage] getITerms] {
    if {[string match cb_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set bottom [expr {max([$stage_box yMin], [tcl::mathfunc::min {*}$low] - $window)}]
  set top [expr {min([$stage_box yMax], [tcl::mathfunc::max {*}$high] + $window)}]

  set region [odb::dbRegion_create $block broadcast_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$west + $halo}] $bottom [expr {[$stage_box xMin] - $halo}] $top
  set group [odb::dbGroup_create $region broadcast_hop$hop]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "broadcast hop %d: %d cells in the channel west of %s, x %.3f to %.3f um, y %.3f to %.3f um" \
    $hop [llength $insts] $stage [expr {($west + $halo) / double($units)}] \
    [expr {([$stage_box xMin] - $halo) / double($units)}] [expr {$bottom / double($units)}] [expr {$top / double($units)}]]
}
