set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $::env(METAL_START)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set log [open $reports/metal_edits.txt w]

# connections
# each line moves one pin to a net: a new one ("new NAME"), one by name, or the net that another pin
# is on when the line is read, so the lines run in order
proc edit_pin {path} {
  set parts [split $path /]
  if {[llength $parts] != 2} {
    error "not an instance pin: $path"
  }
  lassign $parts name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc edit_net {words} {
  if {[lindex $words 0] eq "new"} {
    set name [lindex $words 1]
    if {[$::block findNet $name] ne "NULL"} {
      error "net $name is there already"
    }
    return [odb::dbNet_create $::block $name]
  }
  set word [lindex $words 0]
  if {[string first / $word] >= 0} {
    set net [[edit_pin $word] getNet]
    if {$net eq "NULL"} {
      error "pin $word is on no net"
    }
    return $net
  }
  set net [$::block findNet $word]
  if {$net eq "NULL"} {
    error "no net $word"
  }
  return $net
}

# the router keeps the wires of every net but those touched here, and the touched nets run in
# the layers below the frozen ones
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

set touched {}
set used {}
set edits [open $::env(METAL_EDITS)]
while {[gets $edits line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set iterm [edit_pin [lindex $words 0]]
  set inst [$iterm getInst]
  set name [$inst getName]
  set net [edit_net [lrange $words 1 end]]

  # only a spare cell takes new connections; another cell may move an input to a new net or a spare's
  if {![string match spare_* $name]} {
    if {![$iterm isInputSignal]} {
      error "$name is no spare, and only its inputs may move"
    }
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match spare_* [[$other getInst] getName]]} {
        set driven 1
      }
    }
    if {[lindex $words 1] ne "new" && !$driven} {
      error "$name/[[$iterm getMTerm] getName] may move only to a new net or one that a spare drives"
    }
  }
  if {[string match spare_* $name]} {
    $inst setDoNotTouch 0
    if {$name ni $used} {
      lappend used $name
    }
  }

  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched [$old getName]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched [$net getName]
  puts $log [format "%-36s %-26s -> %s" [lindex $words 0] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}
close $edits

# old wires of the touched nets go, and the router draws them again from their new pins
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $log "spares used: [llength $used]"
puts $log "  [join [lsort $used] "\n  "]"
puts $log "nets touched: [llength $touched]"
puts $log "  [join $touched "\n  "]"
close $log

# the detailed router takes the level's own layers, since it draws anew every net with wire above its
# top layer, so the touched nets are held below the frozen layers by a setting of their own; on their
# guides alone it took M5 to M7 for four of them
source $::env(PNR_NET_LAYERS)
hold_net_layers [get_nets $touched] $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER)

global_route -end_incremental -verbose -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $reports/metal_route_drc.rpt] > 0} {
  error "the router left violations, $reports/metal_route_drc.rpt"
}
if {[check_antennas -report_file $reports/metal_antenna.rpt] > 0} {
  error "antenna violations, $reports/metal_antenna.rpt"
}
check_placement -verbose

# the used spares and the tie nets stay out of later repairs, as every spare does
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $build/6_2_metal.odb
write_def $build/6_2_metal.def
