# scan flops
# every DFFHQN is rebuilt as the SDFH of the same drive under the same name. odb cannot swap masters whose pin
# counts differ, so each flop is destroyed and created again with its clock, data and output nets.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# SI is tied low until the chains are stitched after global placement
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie_net [odb::dbNet_create $block scan_tie_lo]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "scan swap: no $scan_name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie_net

  incr swapped
  dict incr by_master $scan_name
}

dict for {master count} $by_master {
  puts "scan swap: $count x $master"
}
puts "scan swap: $swapped flops, SE on [$scan_enable getName], SI on [$scan_tie_net getName]"
if {$swapped == 0} {
  utl::error FLW 902 "scan swap: no DFFHQN flop found"
}
