read_db $::env(EQUIV_LAYOUT)
set block [ord::get_db_block]

# injected fault
# a fault case changes the database in memory only, so the layout itself stays as the flow left it
if {$::env(EQUIV_FAULT) ne ""} {
  source $::env(EQUIV_FAULT)
}

# physical cells
# taps, fill and decaps have supply pins alone and no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# scan outputs
# the chains are stitched in the layout while the text ties these ports to 0, so both sides lose them
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port in $::env(EQUIV_REMOVED_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {!$removed} {
  error "no port of $::env(EQUIV_REMOVED_PORTS) in [$block getName]"
}

write_verilog -remove_cells $physical $::env(EQUIV_CANDIDATE)
puts "netlist of [$block getName] from $::env(EQUIV_LAYOUT): [llength [$block getInsts]] instances, $removed scan output bits taken off"
