# clock wires on M5
# the platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 and up (M5 has 19).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sink_centroid {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc move_to {inst x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set x [expr {int($x / $site) * $site}]
  set y [expr {int($y / $height) * $height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "clock placement: %s at %.3f %.3f" [$inst getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# regional gates at their registers
# each gate and the register that drives its enable go to the middle of the gate's registers. The detailed
# placement after the tree makes them legal.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  lassign [sink_centroid $gated] x y
  move_to $gate $x $y
  set enable_driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$enable_driver ne "NULL" && [[[$enable_driver getInst] getMaster] isSequential]} {
    move_to [$enable_driver getInst] $x $y
  }
}

# fab_clk root mux at its pin
# scan_clk then has the long wire to it, which only the shift mode sees.
set fab_pin [lindex [[$block findBTerm fab_clk] getBPins] 0]
set fab_mux [$block findInst u_clock_ctrl.u_mux_fab/u_mux]
set mux_x [expr {[[$fab_pin getBBox] xMin] - [[$fab_mux getMaster] getWidth] - 2 * $dbu}]
move_to $fab_mux $mux_x [[$fab_pin getBBox] yMin]

# memory clock pins off the tree
# the tree builder would give the memories a macro tree of their own, clocked well apart from the registers. Their
# pins are hung on the register tree of their region after it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock placement: [llength $::memory_clock_pins] memory clock pins taken off the tree"
