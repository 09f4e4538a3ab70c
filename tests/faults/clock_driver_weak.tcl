# the driver of u_stage1's clock pin made a BUFx4, as the stock tree had it
read_db $::env(CLOCK_DATABASE)
set iterm [[[ord::get_db_block] findInst u_stage1] findITerm clk]
set driver {}
foreach other [[$iterm getNet] getITerms] {
  if {[$other isOutputSignal]} {
    set driver [$other getInst]
  }
}
if {$driver eq {}} {
  error "no driver of u_stage1/clk in $::env(CLOCK_DATABASE)"
}
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
write_db $::env(CLOCK_FAULT_DATABASE)
