read_db $::env(CHECK_DATABASE)

# physical cells
# taps, fill and decaps have supply pins alone and no model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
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

write_verilog -remove_cells [lsort -unique $physical] $::env(CHECK_NETLIST)
