# constraints of one mode and corner as sign-off resolves them, for flow/eco_timing.tcl
# this runs in OpenROAD itself, on the DEF in ECO_DEF and the SPEF in ECO_SPEF, and writes ECO_SDC with
# the reference register of every input delay named and every output delay resolved against its own
set upper [string toupper $::env(ECO_CORNER)]
set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set libraries [concat $::env(${upper}_LIBS) $::env(MACRO_${upper}_LIBS)]
set constraints $::env(SDC_[string toupper $::env(ECO_MODE)])
foreach path [concat $lefs $libraries [list $::env(ECO_DEF) $::env(ECO_SPEF) $constraints]] {
  if {![file isfile $path]} {
    error "eco constraints: no file $path"
  }
}

foreach lef $lefs {
  read_lef $lef
}
# the kit's clock gates give their falling arc a condition on ENA and SE, which in OpenROAD also disables
# the default arc where SE is held at 1 (shift mode), so that no rising edge passes a gate; sign-off reads
# a copy of the library without that condition, and so does this session
set copies $::env(BUILD_DIR)/liberty
file mkdir $copies
foreach library $libraries {
  if {[file extension $library] eq ".lib"} {
    set file [open $library]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $copies/[file tail $library]
      set file [open $library.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $library.[pid] $library
    }
  }
  read_liberty $library
}
read_def $::env(ECO_DEF)

# the port delays count from the register nearest the mean clock arrival of the extracted tree
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $constraints
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set references [lsort -unique [lmap name [array names ::clock_arrival::chosen] { lindex [split $name ,] 1 }]]
if {![llength $references]} {
  error "eco constraints: $constraints names no reference register"
}
puts "reference registers: [join $references {, }]"
write_sdc -no_timestamp $::env(ECO_SDC)

# output delays against the reference register
# the layout tool takes an output delay's reference arrival from the other side of the check (early at
# setup, late at hold) and credits the clock path that it shares with the launch. Sign-off's timer takes
# the arrival on the data's own side, so each such delay is written as a plain value less that arrival.
worst_slack -max
proc reference_arrival {name clock side} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set times [dict filter [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] key [list $clock * rise]]
  if {[dict size $times] != 1} {
    error "eco constraints: no single $side arrival of $clock at $name"
  }
  sta::time_sta_ui [lindex [dict values $times] 0]
}
set file [open $::env(ECO_SDC)]
set lines [split [read -nonewline $file] \n]
close $file
set resolved 0
set rewritten {}
foreach line $lines {
  if {[string match {set_output_delay *-reference_pin *} $line]} {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
        $line -> value clock side pin ports]} {
      error "eco constraints: no reading of '$line'"
    }
    set line [format "set_output_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
      [expr {$value - [reference_arrival $pin $clock $side]}] $clock $side $ports]
    incr resolved
  }
  lappend rewritten $line
}
set file [open $::env(ECO_SDC) w]
puts $file [join $rewritten \n]
close $file
puts "output delays resolved: $resolved"
