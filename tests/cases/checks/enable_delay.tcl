# the bridge gate's enable behind a chain of delay cells, and the fab gate's enable cut from its register, on a copy
# of a database
read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach name {bridge fab} {
  set inst [$block findInst u_clock_ctrl.u_gate_$name/u_icg]
  if {$inst eq "NULL"} {
    puts "no $name gate"
    exit 1
  }
  set enable($name) [$inst findITerm ENA]
}

# delay chain
lassign [[$enable(bridge) getInst] getLocation] x y
set cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set previous [$enable(bridge) getNet]
$enable(bridge) disconnect
for {set index 1} {$index <= 30} {incr index} {
  set inst [odb::dbInst_create $block $cell case_enable_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block case_enable_delay_$index]
  [$inst findITerm Y] connect $previous
}
$enable(bridge) connect $previous

# fab enable left open
$enable(fab) disconnect

write_db $::env(CASE_OUT)
