set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_2_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 straps are the partition's supply pins; each net has one strap in every 8.64 um band,
# VDD below and VSS above the band's corridor, so no supply metal lies in a corridor
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 0.9 -nets VDD
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 7.2 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory grid
# the core M5 straps run over the memories and take their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_db $build/2_3_power.odb
write_def $build/2_3_power.def
