# clock wires on M6
# the platform's clock wire estimate is 51 ohm/um, while the trunk and trees are routed on M6 and M7 (12 ohm/um).
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::trunk_row [[[lindex [$block getRows] 0] getSite] getHeight]
set ::trunk_buffer [[ord::get_db] findMaster $::env(CCP_TRUNK_BUFFER)]
set core_box [$block getCoreArea]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_to_row {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 4 * $::trunk_row))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $::trunk_row))}]
  return [list [expr {int($x / $::trunk_site) * $::trunk_site}] [expr {int($y / $::trunk_row) * $::trunk_row}]]
}

proc place_at {inst x y} {
  $inst setLocation {*}[snap_to_row $x $y]
  $inst setPlacementStatus PLACED
}

# a trunk buffer at x y on the input net, driving a new net
proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_buffer $name]
  set output [odb::dbNet_create $block [string map {clkbuf_trunk clknet_trunk} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  lappend ::trunk_buffers $name
  return $output
}

# repeaters along an L from the driver's point, horizontal first, spaced evenly so that no segment is longer than
# CCP_TRUNK_SEGMENT um. With a repeater every 90 um from the start, the bridge arm of run R10 (182 um) got its second
# repeater 2 um ahead of the gate, a stage of 27 ps that drove nothing but that gate.
proc trunk_run {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($length) / [um $::env(CCP_TRUNK_SEGMENT)])) - 1)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set travel [expr {round(double($length) * $index / ($count + 1))}]
    if {$travel <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $travel : -$travel)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$travel - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set net [trunk_buffer ${name}_run$index $net $x $y]
  }
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set ::trunk_buffers {}

# memory clock pins off the tree
# the tree builder would give the memories a macro tree of their own, clocked well apart from the registers. Their
# pins become leaves of their region's distribution below.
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
puts "trunk: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# keep-out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![info exists keepout]} {
  utl::error FLW 930 "trunk: no keep-out blockage on the south edge"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

set ::gate_names {mesh engine sf lc bridge fab}

# distribution below each gate
# a root buffer beside the gate drives one spoke buffer for each top, also beside the gate, so that every long wire
# below the gate runs from one driver to one load. Each top drives at most 8 middles within 100 um, each middle at most
# 6 leaves within 40 um, and each leaf at most 36 registers within 32 um, every buffer at the middle of the bounding
# box of what it drives.
# A region of at most 64 leaves has no middles, and its tops drive the leaves.
# Each SRAM clock pin is a leaf of its own, with its buffer beside the pin, so that a memory is clocked at the same
# depth as the registers around it.
set ::tree_master [[ord::get_db] findMaster $::env(CCP_TREE_BUFFER)]
set ::gate_master [[ord::get_db] findMaster $::env(CCP_GATE_CELL)]
set ::leaf_master [[ord::get_db] findMaster $::env(CCP_LEAF_BUFFER)]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# beside the macro edge that the pin lies on, in the pin channel
proc beside_pin {iterm} {
  lassign [pin_point $iterm] x y
  set box [[$iterm getInst] getBBox]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3 * $::trunk_row : [$box xMax] + 2 * $::trunk_row}]
  return [list $x $y]
}

# items are {x y weight payload}. A group is split across its longer side, in shares that leave each part at most
# limit weight, until it also fits within the diameter (half perimeter).
proc split_groups {items limit diameter} {
  set xs {}
  set ys {}
  set weight 0
  foreach item $items {
    lassign $item x y item_weight
    lappend xs $x
    lappend ys $y
    incr weight $item_weight
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ($weight <= $limit && $width + $height <= $diameter)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($weight) / $limit)))}]
  set share [expr {double($weight) * ($parts / 2) / $parts}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set sum 0
  set cut 0
  foreach item $sorted {
    if {$cut > 0 && $sum + [lindex $item 2] / 2.0 > $share} {
      break
    }
    incr sum [lindex $item 2]
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $diameter] \
    [split_groups [lrange $sorted $cut end] $limit $diameter]]
}

# the middle of the group's bounding box, which bounds the longest wire from the buffer to its group, since the latest
# sink sets the insertion delay. At the mean of its group (up to run R10) a buffer stood nearer the crowded side of
# what it drives: the bridge gate stood at 222.5 103.0 um, beside most of its registers, and those west of x = 181 um
# arrived last.
proc group_middle {group} {
  set xs {}
  set ys {}
  foreach item $group {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# a buffer driving the group's pins, returned as an item of the level above
proc tree_buffer {name master group {point {}}} {
  set block [ord::get_db_block]
  if {![llength $point]} {
    set point [group_middle $group]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach item $group {
    set iterm [lindex $item 3]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }
  place_at $buffer {*}$point
  incr ::tree_buffer_count
  return [list {*}$point 1 [$buffer findITerm A]]
}

set ::tree_buffer_count 0
set ::tree_tops [dict create]
foreach region $::gate_names {
  set gate [$block findInst u_clock_ctrl.u_gate_$region/u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 931 "trunk: no $region gate"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [list {*}[pin_point $iterm] 1 $iterm]
    }
  }
  set leaves {}
  set index 0
  foreach group [split_groups $registers 36 [um 32]] {
    lappend leaves [tree_buffer clkbuf_tree_${region}_leaf[incr index] $::leaf_master $group]
  }
  set memories 0
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne [$gated getName]} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend leaves [tree_buffer clkbuf_tree_${region}_leaf[incr index] $::leaf_master \
      [list [list 0 0 1 $iterm]] [beside_pin $iterm]]
    incr memories
  }
  set middles {}
  set index 0
  if {[llength $leaves] > 64} {
    foreach group [split_groups $leaves 6 [um 40]] {
      lappend middles [tree_buffer clkbuf_tree_${region}_middle[incr index] $::tree_master $group]
    }
  } else {
    set middles $leaves
  }
  set tops {}
  set index 0
  foreach group [split_groups $middles 8 [um 100]] {
    lappend tops [tree_buffer clkbuf_tree_${region}_top[incr index] $::tree_master $group]
  }
  dict set ::tree_tops $region $tops
  puts [format "trunk: %s tree, %d registers and %d memory clock pins, %d leaves, %d middles, %d tops" $region \
    [llength $registers] $memories [llength $leaves] [llength $middles] [llength $tops]]
}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {[[[$block findInst $inst_name] findITerm $pin_name] getNet] eq "NULL"} {
    utl::error FLW 932 "trunk: memory clock pin $inst_name/$pin_name on $net_name is behind no regional gate"
  }
}

# regional gates at the middle of their tops, each with its root and spokes beside it
set gates [dict create]
foreach region $::gate_names {
  set gate [$block findInst u_clock_ctrl.u_gate_$region/u_icg]
  set tops [dict get $::tree_tops $region]
  set point [group_middle $tops]
  place_at $gate {*}$point
  dict set gates $region $point
  $gate swapMaster $::gate_master
  set beside [list [lindex $point 0] [expr {[lindex $point 1] + $::trunk_row}]]
  set spokes {}
  set index 0
  foreach top $tops {
    # each spoke stands 8 um from the gate towards its top, so that the spokes do not all leave one spot: stacked at
    # the gate, the long ones were routed on M2 to M5 round the crowd at up to twice their length
    lassign $top top_x top_y
    set length [expr {max(1, abs($top_x - [lindex $point 0]) + abs($top_y - [lindex $point 1]))}]
    set share [expr {min(1.0, [um 8] / double($length))}]
    set spoke_point [list [expr {round([lindex $point 0] + ($top_x - [lindex $point 0]) * $share)}] \
      [expr {round([lindex $point 1] + ($top_y - [lindex $point 1]) * $share)}]]
    lappend spokes [tree_buffer clkbuf_tree_${region}_spoke[incr index] $::tree_master [list $top] $spoke_point]
  }
  set root [tree_buffer clkbuf_tree_${region}_root $::tree_master $spokes $beside]
  [lindex $root 3] connect [[$gate findITerm GCLK] getNet]

  # the enable register beside its gate
  set enable_driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$enable_driver ne "NULL" && [[[$enable_driver getInst] getMaster] isSequential]} {
    place_at [$enable_driver getInst] {*}$point
  }
  puts [format "trunk: %s gate at %.1f %.1f" $region [expr {double([lindex $point 0]) / $dbu}] \
    [expr {double([lindex $point 1]) / $dbu}]]
}
puts "trunk: $::tree_buffer_count tree buffers below the gates"

# free-running registers to the nearest trunk end of their domain
proc free_sinks {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  set root [[$mux findITerm Y] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      continue
    }
    lappend sinks $iterm
  }
  return [list $root $sinks]
}

# root muxes at their pins
# the muxes are SLVT, as the trunk buffers are
set mux_master [[ord::get_db] findMaster $::env(CCP_MUX_CELL)]
set core_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_mux [$block findInst u_clock_ctrl.u_mux_core/u_mux]
$core_mux swapMaster $mux_master
place_at $core_mux [$core_pin xMin] [expr {[$core_pin yMax] + $::trunk_row}]
set fab_pin [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set fab_mux [$block findInst u_clock_ctrl.u_mux_fab/u_mux]
$fab_mux swapMaster $mux_master
place_at $fab_mux [expr {[$fab_pin xMin] - [[$fab_mux getMaster] getWidth] - [um 2]}] [$fab_pin yMin]

# trunk ends
# the last net of each arm drives its gate and the tap of the free-running registers nearest to it
proc trunk_end {region net} {
  set gate [[ord::get_db_block] findInst u_clock_ctrl.u_gate_$region/u_icg]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  return $net
}

# core_clk
# north along the keep-out's west side to its north-west corner, where each arm to a gate has a head buffer of its own.
# The mux drives the heads, with no root buffer between.
lassign [free_sinks u_clock_ctrl.u_mux_core/u_mux] core_root core_free
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set margin [um 4]
set root_point [list [$core_pin xMin] [expr {[$core_pin yMax] + 3 * $::trunk_row}]]
set corner_point [list [expr {$keepout_x0 - $margin}] [expr {$keepout_y1 + $margin}]]
set trunk [trunk_run clkbuf_trunk_south $core_root $root_point $corner_point]
set ends [dict create]
foreach region {mesh sf engine lc bridge} {
  set point [dict get $gates $region]
  set head [trunk_buffer clkbuf_trunk_${region}_head $trunk {*}$corner_point]
  dict set ends $region [trunk_end $region [trunk_run clkbuf_trunk_$region $head $corner_point $point]]
}

# fab_clk from its east pin to its gate
lassign [free_sinks u_clock_ctrl.u_mux_fab/u_mux] fab_root fab_free
foreach iterm [$fab_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
lassign [$fab_mux getLocation] fab_x fab_y
set fab_point [list [expr {$fab_x - [um 3]}] $fab_y]
set fab_trunk [trunk_buffer clkbuf_trunk_fab_root $fab_root {*}$fab_point]
set point [dict get $gates fab]
dict set ends fab [trunk_end fab [trunk_run clkbuf_trunk_fab $fab_trunk $fab_point $point]]

# free-running taps
# each free-running register hangs on a tap beside the nearest gate of its domain, so that it and the first gated
# stage see one arrival
set ::tree_nets {}
foreach {domain regions free} [list core {mesh engine sf lc bridge} $core_free fab {fab} $fab_free] {
  set taps [dict create]
  foreach iterm $free {
    set point [[$iterm getInst] getLocation]
    set best ""
    foreach region $regions {
      set gap [distance $point [dict get $gates $region]]
      if {$best eq "" || $gap < $best_gap} {
        set best $region
        set best_gap $gap
      }
    }
    dict lappend taps $best $iterm
  }
  dict for {region iterms} $taps {
    lassign [dict get $gates $region] x y
    set tap [trunk_buffer clkbuf_trunk_${region}_free [dict get $ends $region] $x [expr {$y + 2 * $::trunk_row}]]
    foreach iterm $iterms {
      $iterm connect $tap
    }
    lappend ::tree_nets $tap
    puts "trunk: $region free-running tap, [llength $iterms] registers"
  }
}

# the tree builder below the free-running taps only
# the trunk and the trees below the gates are placed here, so the tree builder must not buffer them again
set names {}
foreach net $::tree_nets {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CCP_CTS_ARGS) -clk_nets [list $names]]
puts "trunk: [llength $::trunk_buffers] trunk buffers, tree nets $names"
