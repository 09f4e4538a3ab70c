set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_3_power.odb

# scan flops
# each DFFHQN is replaced by the SDFH of the same drive and name, since the two have different pins.
# SE joins scan_en now, and SI waits for the stitch after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates
# synthesis ties SE of the gates that it infers; scan_en opens every gate while the chains shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

global_connect
puts "scan flops: $swapped, clock gates joined to scan_en: $gates"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] has no scan twin"
  }
}

write_db $build/2_4_scan.odb
write_def $build/2_4_scan.def
