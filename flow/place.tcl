set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/3_1_global.odb
source flow/timing.tcl

# global placement
# it starts from the first placement, now with the chains stitched
global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# port buffers and electrical repair
# scan_en is held by case analysis in both modes, so buffer_ports passes it by and repair_design
# is asked to build its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports

# legal placement
detailed_placement
improve_placement

# spare groups
# a level with spares at this stage gets them in the free sites nearest each group's place, held
# there against later legalization (specification, Spare cells)
if {$::env(SPARE_GROUPS) ne ""} {
  file mkdir $build/reports
  source flow/spares.tcl
  spare_groups space $build/reports/spares.txt
}
check_placement -verbose

write_db $build/3_2_place.odb
write_def $build/3_2_place.def

set stage place
source flow/report.tcl
