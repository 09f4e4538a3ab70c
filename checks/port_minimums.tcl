# every input pin of each partition's abstract against the minimum input delays that the top's hold
# aims read from the partition's constraints (flow/port_minimums.tcl): each pin must take a minimum or
# be the clock or held by case analysis, or the check fails, as the aims would stop
# usage: tclsh checks/port_minimums.tcl CONSTRAINTS_FOLDER LEF...

source [file join [file dirname [info script]] .. flow port_minimums.tcl]

lassign $argv folder
set lefs [lrange $argv 1 end]
if {![llength $lefs]} {
  puts "FAIL no abstract given"
  exit 1
}

# input pins of the one macro of an abstract, read line by line
proc abstract_inputs {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set master ""
  set pin ""
  set inputs {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> name]} {
      set master $name
    } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {$pin ne "" && [regexp {^DIRECTION (\w+)} $line -> direction]} {
      if {$direction eq "INPUT"} {
        lappend inputs $pin
      }
    } elseif {$pin ne "" && $line eq "END $pin"} {
      if {$direction eq ""} {
        error "no direction of pin $pin in $path"
      }
      set pin ""
    }
  }
  if {$master eq "" || ![llength $inputs]} {
    error "no MACRO or no input pin in $path"
  }
  list $master $inputs
}

set failed 0
foreach lef $lefs {
  if {[catch {
    lassign [abstract_inputs $lef] master inputs
    set constraints [port_constraints $master $folder]
    set counts [dict create]
    set held 0
    set missing {}
    foreach port $inputs {
      if {[catch {pin_minimum $constraints $master $port} value]} {
        lappend missing $port
      } elseif {$value eq ""} {
        incr held
      } else {
        dict incr counts $value
      }
    }
    set aimed [join [lmap {value count} $counts {format "%d at %s ps" $count $value}] ", "]
    puts "$master: [llength $inputs] inputs, minimum $aimed; $held clock or held by case analysis"
    if {[llength $missing]} {
      puts "FAIL $master: [llength $missing] inputs without a minimum: [lrange $missing 0 19]"
      incr failed
    }
  } message]} {
    puts "FAIL $lef: $message"
    incr failed
  }
}
if {$failed} {
  exit 1
}
puts "PASS every input of [llength $lefs] partitions has a minimum input delay or is the clock or held"
