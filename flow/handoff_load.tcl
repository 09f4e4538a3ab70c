set package $::env(LOAD_PACKAGE)
set top $::env(LOAD_TOP)
set mode $::env(LOAD_MODE)
set corner $::env(LOAD_CORNER)
set result [open $::env(LOAD_RESULT) w]

proc stop {message} {
  puts "FAIL load $::mode $::corner: $message"
  puts $::result "FAIL $message"
  close $::result
  exit 1
}

# package files of this mode and corner
set netlist $package/$top/$top.v
set sdc $package/$top/$top.${mode}_$corner.sdc
set reference $package/timing/${mode}_$corner/summary.txt
foreach path [list $netlist $sdc $reference $package/$top/${top}_$corner.spef] {
  if {![file isfile $path]} {
    stop "missing file $path"
  }
}

# flat figures, read from the report that the package carries
set flat [dict create]
set file [open $reference]
foreach line [split [read $file] \n] {
  if {[regexp {^(setup_wns|hold_wns) (-?[\d.]+)$} $line -> name value]} {
    dict set flat $name $value
  }
}
close $file
if {![dict exists $flat setup_wns] || ![dict exists $flat hold_wns]} {
  stop "$reference has no setup_wns or hold_wns"
}

# the kit's Liberty and the package's netlist
foreach lib $::env(LOAD_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design -hier $top

# every partition instance takes the parasitics of its own master from the package
set spefs [list {} $package/$top/${top}_$corner.spef]
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  set path $package/$master/${master}_$corner.spef
  if {![file isfile $path]} {
    stop "missing file $path, the parasitics of [get_full_name $cell]"
  }
  lappend spefs [get_full_name $cell] $path
}
if {[llength $spefs] < 4} {
  stop "the netlist has no partition instances"
}

# constraints first, so the port loads are in place when the parasitics are read
read_sdc $sdc
foreach {instance path} $spefs {
  if {$instance eq {}} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# a loaded driver without parasitics would give another slack without an error
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^\S+/\S+$} $name] && [llength [set pin [get_pins -quiet $name]]]
      && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    incr loaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "the annotation report has no count of unannotated drivers"
}
if {$loaded || [regexp {Found ([1-9]\d*) partially unannotated drivers} $annotation]} {
  stop "$loaded loaded drivers without parasitics"
}

# slack against the flat run
set failures 0
foreach {name side} {setup_wns max hold_wns min} {
  set slack [worst_slack -$side]
  set expected [dict get $flat $name]
  set offset [expr {$slack - $expected}]
  set verdict [expr {abs($offset) <= $::env(LOAD_TOLERANCE) ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  set line [format "%s %s %s: package %.2f ps, flat run %.2f ps, offset %.2f ps, %s" $mode $corner \
    [lindex [split $name _] 0] $slack $expected $offset $verdict]
  puts "load $line"
  puts $result $line
}
close $result
exit [expr {$failures ? 1 : 0}]
