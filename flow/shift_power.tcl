set report $::env(POWER_REPORT)
file delete $report

# inputs
set spefs [dict create {} $::env(POWER_TOP_SPEF)]
foreach pair $::env(POWER_SPEFS) {
  lassign [split $pair =] instance path
  dict set spefs $instance $path
}
set missing 0
foreach path [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) $::env(POWER_ACTIVITY) [dict values $spefs]] {
  if {![file isfile $path]} {
    puts "missing file $path"
    incr missing
  }
}
if {$missing} {
  puts "shift power: FAIL (missing inputs)"
  exit 1
}

# flat unit
source flow/flat_link.tcl
set partitions [link_unit $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_TOP) $::env(POWER_PARTITIONS)]
foreach instance $partitions {
  if {![dict exists $spefs $instance]} {
    puts "missing parasitics of $instance"
    incr missing
  }
}
if {$missing || ![llength $partitions]} {
  puts "shift power: FAIL (no partition instances, or some without parasitics)"
  exit 1
}

# parasitics of each level, read again after the constraints set the port loads
proc read_parasitics {spefs} {
  dict for {instance path} $spefs {
    if {$instance eq {}} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  }
}
read_parasitics $spefs
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spefs

# activity of the shift simulation
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  puts "shift power: FAIL (no pin took its activity from the simulation)"
  exit 1
}
set unannotated 0
regexp {unannotated\s+(\d+)} $annotation -> unannotated
report_power

# split by owner
# every leaf cell belongs to the partition instance above it, or to the top; macros are counted apart
set memories $::env(POWER_MEMORIES)
set parts [concat $partitions top macros]
foreach part $parts {
  dict set sums $part {0 0 0 0}
  dict set counts $part 0
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set owner top
  if {[get_property $cell ref_name] in $memories} {
    set owner macros
  } else {
    foreach instance $partitions {
      if {[string first $instance/ $name] == 0} {
        set owner $instance
        break
      }
    }
  }
  set power [sta::instance_power $cell]
  dict set sums $owner [lmap sum [dict get $sums $owner] value $power { expr {$sum + $value} }]
  dict incr counts $owner
}

# the owners must add up to the design's own total
set design [lrange [sta::design_power] 0 3]
set total {0 0 0 0}
foreach part $parts {
  set total [lmap sum $total value [dict get $sums $part] { expr {$sum + $value} }]
}
set difference [expr {abs([lindex $total 3] - [lindex $design 3])}]
if {$difference > 1e-3 * [lindex $design 3]} {
  puts "shift power: FAIL (the parts add up to [lindex $total 3] W, the design to [lindex $design 3] W)"
  exit 1
}

set file [open $report w]
puts $file "# part\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach part [concat $parts total] {
  set values [expr {$part eq "total" ? $design : [dict get $sums $part]}]
  set cells [expr {$part eq "total" ? [tcl::mathop::+ {*}[dict values $counts]] : [dict get $counts $part]}]
  puts $file [join [concat $part $cells [lmap value $values { format %.4f [expr {$value * 1e3}] }]] \t]
}
puts $file "annotated_pins\t$annotated"
puts $file "unannotated_pins\t$unannotated"
close $file

puts "shift power: [format %.3f [expr {[lindex $design 3] * 1e3}]] mW, $annotated pins from the simulation, $unannotated without"
