source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# nets that the repair changed
set stream [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream
puts "eco route: [llength $changed] nets changed"
set routed_set [dict create]
foreach name $changed {
  dict set routed_set $name 1
}

# kept wires as the router wrote them
# an extraction rewrites wires into its own order, and in run R6 the GDS drawn from such kept wires lost 16 wire ends
set reordered 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net isWireOrdered]} {
    incr reordered
  }
}
if {$reordered} {
  utl::error FLW 952 "eco route: $reordered kept wires were reordered by an extraction after the route"
}

# cells that the repair added, resized or moved
# every signal pin of such a cell is on a changed net. Kept wires on M1 to V2 within a halo of one of them go as well,
# so that no kept shape sits against a pin that the router cannot move.
set halo 100
set bin 2000
set cell_bins [dict create]
set cells 0
foreach inst [$block getInsts] {
  set pins 0
  set kept 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr pins
    if {![dict exists $routed_set [$net getName]]} {
      incr kept
    }
  }
  if {$pins == 0 || $kept > 0} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
      dict lappend cell_bins $bx,$by $area
    }
  }
}

proc near_cell {x1 y1 x2 y2} {
  global cell_bins bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $cell_bins $bx,$by]} {
        continue
      }
      foreach area [dict get $cell_bins $bx,$by] {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
          return 1
        }
      }
    }
  }
  return 0
}

# kept wires as fixed shapes
# the router reads a special net's shapes as fixed and routes only the other nets, so its work is bounded by the
# changed nets. Routing the changed nets over the kept wires as routed ones (runs R4, E4 and E5) grew past the
# machine's memory in the first pass. Each kept wire is detached from its net meanwhile, because the router's write
# clears the wire of every net, and is attached again after the route. The router also reads the guides of special
# nets and stops on them (DRT-0218), so they are set aside with the wire. Their pins lose their preferred access
# points, which the router would write back from entries that its pin access had freed (a crash in
# dbITerm::setAccessPoint after the route in run R6).
# the trunk nets are always held. Routed again from their guides in trial E6, one of them ended the first pass with
# pins not reached (checkConnectivity break) and the router crashed writing its access points.
set low_layers {M1 M2 V1 V2}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]

proc wire_shapes {wire} {
  global path path_shape path_iterator
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY] [[$via getBottomLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set held [dict create]
set halo_nets 0
set odd_nets 0
set shape_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed_set $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set shapes [wire_shapes $wire]

  # a kept shape against a changed cell, or a rectangle odd in both sides, sends the net to the router
  set reroute 0
  foreach shape [expr {[$net getNonDefaultRule] eq "NULL" ? $shapes : {}}] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y bottom x1 y1 x2 y2
      set layer [expr {$bottom eq "M1" ? "V1" : ($bottom eq "M2" ? "V2" : "")}]
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set layer [$layer getName]
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        incr odd_nets
        set reroute 1
        break
      }
    }
    if {$layer in $low_layers && [near_cell $x1 $y1 $x2 $y2]} {
      incr halo_nets
      set reroute 1
      break
    }
  }
  if {$reroute} {
    dict set routed_set $name 1
    odb::dbWire_destroy $wire
    continue
  }

  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special_wire $via $x $y STRIPE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 STRIPE
    }
  }
  incr shape_count [llength $shapes]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $wire detach
  $net setSpecial
  dict set held $name [list $wire $guides]
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: [dict size $routed_set] nets to route ($halo_nets beside $cells changed cells, $odd_nets with odd\
  shapes), [dict size $held] held as $shape_count fixed shapes"

proc restore_guides {net guides} {
  foreach item $guides {
    lassign $item layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

proc release {block names} {
  global held routed_set
  foreach name $names {
    set net [$block findNet $name]
    if {[dict exists $held $name]} {
      foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
      }
      $net clearSpecial
      lassign [dict get $held $name] wire guides
      odb::dbWire_destroy $wire
      restore_guides $net $guides
      dict unset held $name
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed_set $name 1
  }
}

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]}]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# a pin without an access point (DRT-1231) can stop the router, and a violation against a kept shape cannot be
# mended while that shape is fixed. The nets named go to the router as well and the route is run again.
for {set attempt 1} {[llength $changed]} {incr attempt} {
  file delete $drc_report
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report {*}$arguments]} message]
  set reroute {}
  if {$failed} {
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend reroute [[$iterm getNet] getName]
      }
    }
  } elseif {[drc_count $drc_report] > 0} {
    set stream [open $drc_report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend reroute $name
      }
    }
    close $stream
  } else {
    break
  }
  set reroute [lsort -unique $reroute]
  if {$attempt == 3 || ![llength $reroute]} {
    if {$failed} {
      utl::error FLW 950 "eco: detailed routing failed: $message"
    }
    break
  }
  puts "eco: route $attempt [expr {$failed ? "stopped" : "left violations"}], routing [llength $reroute] nets again: $reroute"
  release $block $reroute
}

# kept wires back on their nets
foreach name [dict keys $held] {
  set net [$block findNet $name]
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  lassign [dict get $held $name] wire guides
  $wire attach $net
  restore_guides $net $guides
}
puts "eco route: [dict size $held] kept wires attached again, [dict size $routed_set] nets routed"

# new wires within the trunk rule's spacing of a held trunk wire
# the held trunk is a fixed shape to the router, which keeps the LEF spacing from it
set trunk_rects [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "rect"} {
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend trunk_rects [$layer getName],$bx,$by [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}
set close_shapes 0
foreach name [dict keys $routed_set] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind ne "rect"} {
      continue
    }
    set spacing [expr {2 * [$layer getSpacing]}]
    set close 0
    for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin && !$close} {incr bx} {
      for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin && !$close} {incr by} {
        if {![dict exists $trunk_rects [$layer getName],$bx,$by]} {
          continue
        }
        foreach rect [dict get $trunk_rects [$layer getName],$bx,$by] {
          lassign $rect tx1 ty1 tx2 ty2
          set gap [expr {max($tx1 - $x2, $x1 - $tx2, $ty1 - $y2, $y1 - $ty2)}]
          if {$gap < $spacing} {
            set close 1
            break
          }
        }
      }
    }
    incr close_shapes $close
  }
}
puts "eco route: $close_shapes new wire shapes within the trunk rule's spacing of a trunk wire"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# routing must be complete and clean
set violations [drc_count $drc_report]
set routed [design_is_routed -verbose]
puts "eco: $violations routing violations, design routed: $routed"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {$violations > 0 || !$routed} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 951 "eco: $violations routing violations remain or nets are unrouted, see $drc_report"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
