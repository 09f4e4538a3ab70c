set build $::env(HANDOFF_BUILD)

# the reference register of each port delay is chosen over every corner, as in the final stage
set corners {slow typical fast}
source flow/corners.tcl
read_db $build/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}

# the partition's own constraints, drivers included, with the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_OUT)

# the driver is named by its cell alone, so the file reads at any corner
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
regsub -all -line {^# libraries: .*\n} $text {} text
regsub -all -- {-library \S+ } $text {} text
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file
