set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"

# inputs
# every partition instance of the linked top needs its own parasitics, so the list is checked against the design
set spefs [dict create {} $::env(FLAT_TOP_SPEF)]
foreach pair $::env(FLAT_SPEFS) {
  lassign [split $pair =] instance path
  dict set spefs $instance $path
}
set missing 0
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) [dict values $spefs]] {
  if {![file isfile $path]} {
    puts "missing file $path"
    puts $summary "missing file $path"
    incr missing
  }
}
if {$missing} {
  puts $summary "verdict FAIL missing inputs"
  close $summary
  exit 1
}

# flat design
source flow/flat_link.tcl
set partitions [link_unit $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP) $::env(FLAT_PARTITIONS)]
foreach instance $partitions {
  if {![dict exists $spefs $instance]} {
    puts "missing parasitics of $instance"
    puts $summary "missing parasitics $instance"
    incr missing
  }
}
foreach instance [dict keys $spefs] {
  if {$instance ne {} && $instance ni $partitions} {
    puts "parasitics given for $instance, which is no partition instance"
    puts $summary "missing instance $instance"
    incr missing
  }
}
if {$missing} {
  puts $summary "verdict FAIL missing inputs"
  close $summary
  exit 1
}

# parasitics of each level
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

# constraint coverage before the constraints
# with no clock every endpoint is unconstrained, so an empty report here means the check does not run
with_output_to_variable control { check_setup -unconstrained_endpoints }
if {![regexp {There are [1-9]\d* unconstrained endpoints} $control]} {
  puts "the constraint check reports nothing on an unconstrained design"
  puts $summary "verdict FAIL constraint check does not run"
  close $summary
  exit 1
}

# constraints
# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the memories have a typical view only, so their delays get 10% as in the partitions' own constraints
foreach memory $::env(FLAT_MEMORIES) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# the constraints set port loads after the parasitics were read, and a load set later is
# timed wrongly until the parasitics are read again
read_parasitics $spefs

# annotation
# a driver without a load has no net in the parasitics and is left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $reports/annotation.rpt w]
puts $file $annotation
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![regexp {^\S+/\S+$} $name] || ![llength [set pin [get_pins -quiet $name]]]} {
    continue
  }
  if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    puts $file "loaded $name"
    incr unannotated
  } else {
    incr dangling
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# a count that the listing does not account for, or a report without a count, is taken as unannotated
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
  set found 1
}
incr unannotated [expr {max(0, $found - $unannotated - $dangling)}]
close $file

# constraint coverage
with_output_to_variable coverage { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
set file [open $reports/check_setup.rpt w]
puts $file $coverage
close $file
# the spare flops' clocks are tied until a fix joins them to the tree (specification, Spare cells), so
# their clock pins are left out of the unclocked count, and counted apart
set gaps {}
set spare_clocks 0
set what ""
foreach line [split $coverage \n] {
  if {[regexp {There (?:are|is) (\d+) ([^.]+)} $line -> count what]} {
    dict set sections $what $count
  } elseif {$what eq "unclocked register/latch pins" && [string match {*spare_g*_sdfh_*/CLK} [string trim $line]]} {
    incr spare_clocks
  }
}
if {[info exists sections]} {
  dict for {what count} $sections {
    if {$what eq "unclocked register/latch pins"} {
      set count [expr {$count - $spare_clocks}]
    }
    if {$count > 0} {
      lappend gaps "$count $what"
    }
  }
}

# totals
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach name {setup_wns setup_tns hold_wns hold_tns} {
  puts $summary [format "%s %.2f" $name [set $name]]
}
puts $summary "unannotated $unannotated"
puts $summary "partial $partial"
puts $summary "dangling $dangling"
foreach gap $gaps {
  puts $summary "gap $gap"
}
puts $summary "spare_clocks $spare_clocks"

# clock at each partition pin
foreach instance $partitions {
  set pin [get_pins $instance/clk]
  puts $summary [format "clock %s %.2f %.2f" $instance [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# worst paths
# each call appends the full path to the report and one line to the summary
proc worst_path {summary report kind label args} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  with_output_to_variable text { report_checks -path_delay $side -format full_clock -digits 2 {*}$args }
  set file [open $report a]
  puts $file "==== $kind $label"
  puts $file $text
  close $file
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
    puts $summary "path $kind $label none"
    return
  }
  puts $summary "path $kind $label $slack $start $end"
}

file delete $reports/worst.rpt $reports/crossing.rpt $reports/inside.rpt
foreach kind {setup hold} {
  worst_path $summary $reports/worst.rpt $kind all -group_path_count 5
}

# crossings
# each partition boundary is timed through its pins, so every path between two partitions, or between
# a partition and the top's own logic, shows at the boundary it crosses
set boundaries {}
foreach instance $partitions {
  foreach {group pattern} {handoff out_* broadcast cb_* credit issue_* ingress vec_* reset rst_n scan {scan_in* scan_out*}} {
    set pins [get_pins -quiet [lmap name $pattern { string cat $instance / $name }]]
    if {[llength $pins]} {
      lappend boundaries "$group $instance" $pins
    }
  }
}
foreach kind {setup hold} {
  foreach {label pins} $boundaries {
    worst_path $summary $reports/crossing.rpt $kind [string map {" " :} $label] -through $pins
  }
}

# inside each partition, and the top's own logic
proc owner_of {name partitions} {
  foreach instance $partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

set leaves [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  dict lappend leaves [owner_of [get_full_name $cell] $partitions] $cell
}
foreach kind {setup hold} {
  dict for {owner cells} $leaves {
    worst_path $summary $reports/inside.rpt $kind inside:$owner -from $cells -to $cells
  }
}

# the unit's clock latency, for chip integration to balance its own tree against: the mean clock arrival
# (midway between early and late) at the unit's registers, at the top's and at each partition's
set arrivals [dict create unit {}]
foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    continue
  }
  set time [expr {($early + $late) / 2.0}]
  dict lappend arrivals unit $time
  dict lappend arrivals [owner_of [get_full_name $pin] $partitions] $time
}
dict for {owner times} $arrivals {
  puts $summary [format "latency %s %.2f %d" $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# hand-off reports
source flow/handoff_flat.tcl

# clock reconvergence credit by kind of crossing
source flow/flat_credit.tcl

# verdict
set failures {}
if {$setup_wns < 0} {
  lappend failures "negative setup slack"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack"
}
if {$unannotated || $partial} {
  lappend failures "drivers without parasitics"
}
if {[llength $gaps]} {
  lappend failures "constraint gaps ([join $gaps {, }])"
}
puts $summary "verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]"
close $summary
puts "flat timing $mode $corner: setup [format %.2f $setup_wns] ps, hold [format %.2f $hold_wns] ps, [expr {[llength $failures] ? [join $failures {, }] : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
