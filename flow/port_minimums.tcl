# minimum input delays of a partition master, from its own constraints, plain Tcl
# The top's hold aims (flow/port_hold.tcl) and make check-port-minimums read them so. Every input pin of
# a partition but its clock must take a minimum from these lines, or be held by case analysis, as the
# scan enable is; a pin that finds neither stops the caller.

# the ports that a constraint line names in [get_ports ...], a braced list or one bare name
proc constraint_ports {line} {
  if {![regexp {\[get_ports (\{[^\}]*\}|[^\s\]\{\}]+)\]} $line -> ports]} {
    error "no port list in: $line"
  }
  if {[string index $ports 0] eq "\{"} {
    set ports [string range $ports 1 end-1]
  }
  if {![llength $ports]} {
    error "an empty port list in: $line"
  }
  return $ports
}

# a port name as a pattern of string match, whose brackets stand for themselves
proc port_pattern {port} {
  string map {[ \\[ ] \\]} $port
}

# the master's minimum input delays by port pattern, and the patterns of its clock and of its ports held
# by case analysis, from its plain and functional constraints in the folder given
proc port_constraints {master {folder constraints}} {
  set minimums [dict create]
  set held {}
  foreach path [list $folder/$master.sdc $folder/$master.func.sdc] {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^set_input_delay .* -min (\S+) \[get_ports } $line -> value]} {
        foreach port [constraint_ports $line] {
          dict set minimums [port_pattern $port] $value
        }
      } elseif {[regexp {^(create_clock|set_case_analysis) .*\[get_ports } $line]} {
        foreach port [constraint_ports $line] {
          lappend held [port_pattern $port]
        }
      }
    }
    close $file
  }
  if {![dict size $minimums]} {
    error "no minimum input delay in the constraints of $master"
  }
  dict create minimums $minimums held $held
}

# an input pin's minimum delay; empty for a clock pin or a pin held by case analysis, and an error for a
# pin that the constraints give neither
proc pin_minimum {constraints master port} {
  dict for {pattern value} [dict get $constraints minimums] {
    if {[string match $pattern $port]} {
      return $value
    }
  }
  foreach pattern [dict get $constraints held] {
    if {[string match $pattern $port]} {
      return ""
    }
  }
  error "no minimum input delay for $master/$port in its constraints"
}
