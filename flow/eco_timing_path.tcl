# one path under flow/eco_timing.tcl beside sign-off's figure for it
# ECO_CORNER (fast), ECO_MODE (func), ECO_DATABASE, ECO_DEF (the same layout) and ECO_SPEF choose the session,
# ECO_SIGNOFF the sign-off run (build/signoff/LEVEL), ECO_PATH_TO and ECO_PATH_FROM the path (sign-off's worst
# hold path at that corner if unset), ECO_PATH_DELAY min or max (min); it fails when the slacks differ by over
# ECO_TOLERANCE ps (1)
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set ::eco_corner [setting ECO_CORNER fast]
set ::eco_mode [setting ECO_MODE func]
foreach {variable name} {::eco_database ECO_DATABASE ::eco_spef ECO_SPEF} {
  if {[setting $name ""] ne ""} {
    set $variable $::env($name)
  }
}
set side [setting ECO_PATH_DELAY min]
set tolerance [setting ECO_TOLERANCE 1.0]

# sign-off's slacks at the corner
set signoff_corner [dict get {slow SS typical TT fast FF} $::eco_corner]
set facts [setting ECO_SIGNOFF build/signoff/$::env(LEVEL)]/timing/$::eco_mode/$signoff_corner/sta.tsv
if {![file isfile $facts]} {
  error "eco timing path: no sign-off timing facts $facts"
}
set to [setting ECO_PATH_TO ""]
set from [setting ECO_PATH_FROM ""]
set worst ""
set reference ""
set file [open $facts]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
  lassign [lrange $fields 4 6] slack end start
  if {$to eq "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
    set worst_path [list $end $start]
  }
  if {$end eq $to && ($from eq "" || $start eq $from)} {
    set reference $slack
    set from $start
  }
}
close $file
if {$to eq ""} {
  lassign $worst_path to from
  set reference $worst
}
if {$reference eq ""} {
  error "eco timing path: sign-off lists no $side path to $to"
}

source flow/signoff_constraints.tcl
set build $::env(BUILD_DIR)
signoff_constraints [setting ECO_DEF $build/final.def] [setting ECO_SPEF $build/final_$::eco_corner.spef] $::eco_mode \
  $::eco_corner $build/path_$::eco_mode.$::eco_corner.sdc $build/logs/path_$::eco_mode.$::eco_corner.sdc.log
source flow/eco_timing.tcl

# the path here
proc find_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set port [get_ports -quiet $pattern]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet $pattern]
  if {![llength $pin]} {
    error "eco timing path: no pin or port $name in the design"
  }
  return $pin
}
set end [find_object $to]
set start [find_object $from]
report_checks -path_delay $side -through $start -to $end -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 4
set paths [find_timing_paths -path_delay $side -through $start -to $end]
if {![llength $paths]} {
  error "eco timing path: no $side path from $from to $to"
}
set here [expr {[[lindex $paths 0] slack] * 1e12}]
set signoff [expr {$reference * 1e3}]
set difference [expr {$here - $signoff}]
puts [format "path %s to %s, %s, %s corner, %s mode" $from $to $side $::eco_corner $::eco_mode]
puts [format "slack here %.3f ps, sign-off %.3f ps, difference %+.3f ps" $here $signoff $difference]
puts [format "worst %s slack here %.3f ps" $side [worst_slack -$side]]
if {abs($difference) > $tolerance} {
  puts "FAIL: the slacks differ by more than $tolerance ps"
  exit 1
}
puts "PASS: within $tolerance ps of sign-off"
