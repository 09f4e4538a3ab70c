# a delay cell ahead of the clock pin of the credit relay's last hop, which drives u_front's issue_credit
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set register [$block findInst {u_credit_relay.hop[3]$_DFF_P_}]
if {$register eq "NULL"} {
  error "no credit relay hop u_credit_relay.hop\[3\] in $::env(CLOCK_DATABASE)"
}
set clock [$register findITerm CLK]
set leaf [$clock getNet]

set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] fault_clock_delay]
$delay setLocation {*}[$register getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block fault_clock_delayed]
$delayed setSigType CLOCK
$clock disconnect
$clock connect $delayed
[$delay findITerm A] connect $leaf
[$delay findITerm Y] connect $delayed
write_db $::env(CLOCK_FAULT_DATABASE)
