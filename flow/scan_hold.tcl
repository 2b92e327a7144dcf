# scan inputs fed from a register, through buffers and delay cells
proc register_scan_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    set driver [[$scan_input getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      lappend pins [sta::find_pin [$inst getName]/SI]
    }
  }
  return $pins
}

# hold repair with shift paths to a margin of their own
# a shift path from a register's QN to the next SI has no logic between, and after the tree step most such paths held
# by 0 to 20 ps, so at the full margin they took about 9,000 of run R3's 11,700 hold buffers. A hold-only false path
# keeps them out of the first repair and is removed before the second, which repairs them to CCP_SCAN_HOLD_MARGIN.
# Scan inputs fed from ports keep the full margin.
proc repair_hold {setup_margin hold_margin} {
  set pins [register_scan_inputs]
  set_false_path -hold -to $pins
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  unset_path_exceptions -hold -to $pins
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(CCP_SCAN_HOLD_MARGIN) -verbose
}
