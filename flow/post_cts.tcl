set block [ord::get_db_block]

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
  }
  lassign [$inst getLocation] x y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

# register clock pins below a net, through the tree's buffers and inverters
proc tree_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend registers $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# memory clock pins on the register tree
# a pin with a register of its region within 30 um is fed from that register's leaf net. The line cache data row
# has no line cache register near it, so pins farther out are fed from the gate's net through buffers of their own.
set dbu [$block getDbUnitsPerMicron]
set near_limit [expr {30 * $dbu}]
set far_pins {}
set pin_feeds {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set best ""
  foreach register [tree_registers [$block findNet $net_name]] {
    if {[[[$register getInst] getMaster] isBlock]} {
      continue
    }
    set gap [distance $iterm [$register getInst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $register
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "no register below $net_name for $inst_name/$pin_name"
  }
  if {$best_gap > $near_limit} {
    lassign [$iterm getAvgXY] found x y
    dict lappend far_pins $net_name [list $x $y $iterm]
    continue
  }
  lappend pin_feeds [list $iterm [$best getNet]]
  puts [format "memory clock: %s/%s on %s beside %s, %.1f um" $inst_name $pin_name [[$best getNet] getName] \
    [[$best getInst] getName] [expr {double($best_gap) / $dbu}]]
}

# a macro at the point, or within 10 um beside it, so that a narrow channel counts as the macro
proc inside_macro {x y} {
  set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $box
      }
    }
  }
  return ""
}

set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row [[[lindex [$block getRows] 0] getSite] getHeight]
set stretch [expr {80 * $dbu}]

proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x / $::site) * $::site}] [expr {int($y / $::row) * $::row}]
  $buffer setPlacementStatus PLACED
  return $output
}

# far pins in squares of 80 um, each square with a buffer of its own. A buffer at the gate drives the long wires,
# so the gate itself keeps its light load.
dict for {net_name pins} $far_pins {
  set root [$block findNet $net_name]
  lassign [[[$root getFirstOutput] getInst] getLocation] gate_x gate_y
  set trunk [clock_buffer clkbuf_memory_$net_name $root $gate_x $gate_y]
  set groups {}
  foreach pin $pins {
    dict lappend groups [list [expr {[lindex $pin 0] / $stretch}] [expr {[lindex $pin 1] / $stretch}]] $pin
  }
  set index 0
  foreach group [dict values $groups] {
    set x 0
    set y 0
    foreach pin $group {
      set x [expr {$x + [lindex $pin 0]}]
      set y [expr {$y + [lindex $pin 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # below the macro row when the middle falls on a macro
    set box [inside_macro $x $y]
    if {$box ne ""} {
      set y [expr {[$box yMin] - 2 * $::row}]
    }
    set leaf [clock_buffer clkbuf_memory_${net_name}_$index $trunk $x $y]
    foreach pin $group {
      lappend pin_feeds [list [lindex $pin 2] $leaf]
      puts [format "memory clock: %s/%s on %s from %s" [[[lindex $pin 2] getInst] getName] \
        [[[lindex $pin 2] getMTerm] getName] [$leaf getName] $net_name]
    }
    incr index
  }
}

# a buffer at each memory clock pin
# a memory clock pin loads 25 fF, which behind a long wire gave 800 ps of slew, so the long wire drives only the
# buffer's input.
set index 0
foreach entry $pin_feeds {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set x [expr {$x <= [$box xMin] ? $x - 2 * $::row : $x + 2 * $::row}]
  set y [expr {min($y, [[$block getCoreArea] yMax] - 2 * $::row)}]
  $iterm connect [clock_buffer clkbuf_memory_pin_$index $net $x $y]
  incr index
}
global_connect
detailed_placement

# the tree before repair, for global routing when repair is cut short
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# constraints with the built tree
# the port budgets now count from the registers' mean arrival, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(CCP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slack in ps at each corner
proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "%s %s: %s wns %.1f tns %.1f" $title $corner $check $worst $total]
    }
  }
}

report_corners "before repair"
report_clock_skew -setup
report_clock_skew -hold

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "after repair"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
