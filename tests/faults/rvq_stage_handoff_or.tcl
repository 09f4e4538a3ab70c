# the nearest two-input AND upstream of a handoff residual register becomes an OR of the same size and flavour,
# one register before out_beams so that the difference stays near the outputs
set block [ord::get_db_block]
set register [$block findInst {u_handoff.next_beams[5]$_DFFE_PP_}]
if {$register eq "NULL"} {
  error "no register u_handoff.next_beams\[5\]"
}

set queue [list [$register findITerm D]]
set visited {}
set gate NULL
while {[llength $queue] && $gate eq "NULL"} {
  set queue [lassign $queue sink]
  set net [$sink getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^AND2(x\w+_ASAP7_75t_\w+)$} $master -> variant]} {
      set gate $inst
      break
    }
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
}
if {$gate eq "NULL"} {
  error "no AND2 cell before u_handoff.next_beams\[5\]"
}

set replacement [[ord::get_db] findMaster OR2$variant]
$gate swapMaster $replacement
puts "fault: [$gate getName] changed from $master to [$replacement getName]"
