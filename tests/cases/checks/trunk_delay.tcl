# A database with a clock tree, and a copy of it with twelve buffers in series behind the snoop filter gate. A
# placed database gets a stock tree first, so that the case does not wait for the flow's own.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set platform /opt/orfs/flow/platforms/asap7

set built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set built 1
    break
  }
}

if {!$built} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_{LVT,SLVT}_SS_nldm_220122.lib.gz $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_220123.lib \
      $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x34.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
    read_liberty $library
  }
  read_sdc constraints/ccp_func.sdc
  source $platform/setRC.tcl
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
  detailed_placement
}
write_db $::env(CASE_TREE)

set gate NULL
foreach inst [$block getInsts] {
  if {[string match *u_gate_sf* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  puts "no snoop filter gate"
  exit 1
}

lassign [$gate getLocation] x y
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set output [$gate findITerm GCLK]
set load_net [$output getNet]
$output disconnect
set previous [odb::dbNet_create $block case_sf_delay_0]
$previous setSigType CLOCK
$output connect $previous
for {set index 1} {$index <= 12} {incr index} {
  set inst [odb::dbInst_create $block $buffer case_sf_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  if {$index == 12} {
    set previous $load_net
  } else {
    set previous [odb::dbNet_create $block case_sf_delay_$index]
    $previous setSigType CLOCK
  }
  [$inst findITerm Y] connect $previous
}

write_db $::env(CASE_OUT)
