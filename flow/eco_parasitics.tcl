# parasitics of a routed layout as sign-off extracts them, for flow/eco_timing.tcl
# this runs in OpenROAD itself, on the DEF in ECO_DEF, and writes ECO_SPEF; the kit has one set of
# extraction rules, so the file serves every corner
set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set libraries [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)]
foreach path [concat $lefs $libraries [list $::env(ECO_DEF) $::env(RC_SCRIPT) $::env(RC_RULES)]] {
  if {![file isfile $path]} {
    error "eco parasitics: no file $path"
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $::env(ECO_DEF)

# via resistances
# the technology LEF gives the cuts none, and sign-off takes the kit's
source $::env(RC_SCRIPT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(ECO_SPEF)
