set build $::env(BUILD_DIR)

set corners {slow typical fast}
source flow/corners.tcl
# a level whose filled layout takes a later stage (its spares) reads that stage
read_db $build/[expr {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne "" ? $::env(FINAL_INPUT) : "6_1_fill"}].odb

# final database and netlist
# these are written ahead of extraction, which drops the router's patches from the session
write_db $build/6_final.odb
write_def $build/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# router checks
set reports $build/reports
file mkdir $reports
set open_wires [check_wiring]
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# parasitics
# the kit has one set of extraction rules, so each corner's file holds the same values
set ::clock_tree_built 1
source flow/timing.tcl
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/final.spef
foreach corner $corners {
  file copy -force $build/final.spef $build/final_$corner.spef
}
read_spef $build/final.spef

# constraints of each mode, as the layout was timed
write_sdc $build/final_func.sdc

set stage final
source flow/report.tcl
source flow/clock_report.tcl
puts "final: [llength [[ord::get_db_block] getInsts]] instances, wiring faults $open_wires, antenna violations $antennas"
