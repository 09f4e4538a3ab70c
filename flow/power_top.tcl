set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_2_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the top's rows lie only in the strips and channels, where M7 straps reach the rails by via stacks;
# M8 and M9 carry the supply across the unit
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.768 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default arrays break the via spacing rules at V6 and V8
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# each partition's M6 straps are its supply pins, taken by the M7 straps that cross it
define_pdn_grid -name partitions -voltage_domains CORE -macro -default -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_db $build/2_3_power.odb
write_def $build/2_3_power.def
