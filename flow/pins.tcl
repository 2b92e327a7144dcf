# pin sides
# mesh port on the west edge, fabric port and fab_clk on the east edge, clocks, resets and test on the south edge
# in the corridors beside the keep-out. Every bus is kept together and in bit order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0 && abs(([$box xMin] + [$box xMax]) / 2 - $die_center) <= 1} {
    set keepout_x0 [expr {double([$box xMin]) / $dbu}]
    set keepout_x1 [expr {double([$box xMax]) / $dbu}]
  }
}
if {![info exists keepout_x0]} {
  utl::error FLW 920 "pin placement: no keep-out blockage on the south edge"
}

# mesh port
set_io_pin_constraint -pin_names [ports mesh_*] -region left:*
foreach bus {txreq_flit rxsnp_flit rxrsp_flit txrsp_flit rxdat_flit txdat_flit} {
  set_io_pin_constraint -pin_names [ports "mesh_${bus}\\\[*"] -group -order
}

# fabric port
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp [ports fab_*] {^fab_(rst_n|clk)$}] -region right:*
foreach bus {req_opcode req_id req_addr wdat_data wdat_strb rsp_kind rsp_id rsp_addr rsp_data} {
  set_io_pin_constraint -pin_names [ports "fab_${bus}\\\[*"] -group -order
}

# clock pins
# fab_clk at mid height on the east edge and core_clk beside the keep-out's west side, where its trunk starts.
# both are fixed before the other pins are placed around them.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
place_pin -pin_name fab_clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] -pin_size {0.084 0.024} \
  -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list [expr {$keepout_x0 - 2}] 0] -pin_size {0.024 0.084} \
  -force_to_die_boundary

# resets and test
set west_corridor [format "bottom:%.3f-%.3f" [expr {$keepout_x0 - 18}] [expr {$keepout_x0 - 1}]]
set east_corridor [format "bottom:%.3f-%.3f" [expr {$keepout_x1 + 1}] [expr {$keepout_x1 + 18}]]
set_io_pin_constraint -pin_names [concat core_rst_n scan_clk scan_mode scan_en [lrange [ports scan_in*] 0 5] [lrange [ports scan_out*] 0 5]] \
  -region $west_corridor
set_io_pin_constraint -pin_names [concat fab_rst_n [lrange [ports scan_in*] 6 7] [lrange [ports scan_out*] 6 7]] \
  -region $east_corridor
