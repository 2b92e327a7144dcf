# detailed route of an ECO's repaired database
# The first ECO (flow/eco.tcl) routes 5_4_eco_repaired.odb into 5_4_eco.odb, the defaults below. The second ECO
# (flow/eco_fix.tcl) names its own databases: ECO_ROUTE_INPUT and ECO_ROUTE_SDC to load, ECO_ROUTE_NETS for the list of
# changed nets in the results folder, and ECO_ROUTE_OUTPUT for the stem of the database written and of the reports.
# ECO_ROUTE_KEEPOUT holds routing obstructions for this route only, each a layer and its corners in um.
proc eco_route_setting {name default} {
  return [expr {[env_var_exists_and_non_empty $name] ? $::env($name) : $default}]
}
source $::env(SCRIPTS_DIR)/load.tcl
set output [eco_route_setting ECO_ROUTE_OUTPUT 5_4_eco]
load_design [eco_route_setting ECO_ROUTE_INPUT 5_4_eco_repaired.odb] [eco_route_setting ECO_ROUTE_SDC 5_1_grt.sdc]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# nets that the repair changed
set stream [open $::env(RESULTS_DIR)/[eco_route_setting ECO_ROUTE_NETS 5_4_eco_nets.txt]]
set changed [split [string trim [read $stream]] \n]
close $stream
puts "eco route: [llength $changed] nets changed"
set routed_set [dict create]
foreach name $changed {
  dict set routed_set $name 1
}

# cells beside the keep-out
# a cell that abuts the keep-out can have its pin nearer the keep-out's routing obstruction than the M2 spacing, and the
# router then leaves a marker that none of its iterations clears (place19591 of run R16, a BUFx3 whose right edge
# touched the keep-out at x = 112.104 um, in both its detailed route and its ECO route). Strips 0.2 um wide along the
# keep-out's sides keep the legalizer's cells away from it, and the nets of the cells it moves are routed again.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.2 * $dbu)}]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend strips [odb::dbBlockage_create $block [expr {$x0 - $gap}] $y0 $x0 [expr {$y1 + $gap}]]
  lappend strips [odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
  lappend strips [odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $gap}]]
}
if {[llength $strips]} {
  detailed_placement
  foreach strip $strips {
    odb::dbBlockage_destroy $strip
  }
  check_placement
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $routed_set [$net getName]]} {
        dict set routed_set [$net getName] 1
        lappend changed [$net getName]
      }
    }
  }
}
puts "eco route: $moved cells moved off the keep-out's sides, [llength $changed] nets changed in all"

# scope of the route
# ECO_ROUTE_SCOPE all (the default, run R5's): with any change every signal wire goes and the route starts from the
# guides, as the flow's own detailed route does. Routing only the changed nets over the kept wires of the others ended
# R4's first ECO with 3.5 million violations and a crash. Held as fixed shapes, the kept wires failed sign-off's routing
# check in R7 (175 markers); kept with the trunk and the nets beside changed cells routed again, they failed it in R8
# (2 markers), and in R9 the check over the whole die below found 1,184 markers after that route. That form stays a
# choice, ECO_ROUTE_SCOPE changed, which the gcd case of scripts/eco_route_case.sh runs.
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "all"}]
if {$scope ni {all changed}} {
  utl::error FLW 954 "eco route: ECO_ROUTE_SCOPE is '$scope', not all or changed"
}
if {$scope eq "all"} {
  set rerouted 0
  if {[llength $changed]} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "eco route: scope all, wires removed from $rerouted nets"
} else {
  # kept wires as the router wrote them
  # an extraction rewrites wires into its own order. Kept in that order, they ended R4's first ECO with 3.5 million
  # violations and a crash, and lost 16 wire ends in R6's GDS.
  set reordered 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net isWireOrdered]} {
      incr reordered
    }
  }
  if {$reordered} {
    utl::error FLW 952 "eco route: $reordered kept wires were reordered by an extraction after the route"
  }

  # cells on the changed nets
  # kept wires on M1 to V2 within a halo of such a cell are routed again, so that no kept shape blocks a pin that the
  # router must reach.
  set halo 100
  set bin 2000
  set cell_bins [dict create]
  set cells [dict create]
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
          dict lappend cell_bins $bx,$by $area
        }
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

  # kept nets routed again
  # the trunk nets are routed again from their guides too. Kept, their wires read as spacing violations against the rails
  # and their neighbours in run E7, which 55 passes did not mend, as did shorts against kept wires beside changed cells.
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

  set trunk_nets 0
  set halo_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $routed_set $name] || [$net getWire] eq "NULL"} {
      continue
    }
    set reroute [expr {[$net getNonDefaultRule] ne "NULL"}]
    if {$reroute} {
      incr trunk_nets
    } else {
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y bottom x1 y1 x2 y2
          set layer [expr {$bottom eq "M1" ? "V1" : ($bottom eq "M2" ? "V2" : "")}]
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          set layer [$layer getName]
        }
        if {$layer in $low_layers && [near_cell $x1 $y1 $x2 $y2]} {
          set reroute 1
          incr halo_nets
          break
        }
      }
    }
    if {$reroute} {
      dict set routed_set $name 1
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: [dict size $routed_set] nets to route ($trunk_nets trunk nets, $halo_nets beside [dict size $cells] cells on changed nets)"
}

proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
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
set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
set check_report $::env(REPORTS_DIR)/${output}_check.rpt

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# a pin without an access point (DRT-1231) can stop the router on a net that the repair never touched, and a few
# violations can stay where they were before the ECO. Such nets lose their wires too and the route is run again.
# with nothing changed the route is skipped, since a detailed route on the routed database still works over the
# whole die
# the router's own report covers what its last passes worked on. Run R8 ended it with none, yet its final database
# had two markers on M4 between VDD and a signal net (end-of-line keep-out and spacing), so a route that the router
# calls clean is checked again over the whole die with the router's rules, and the signal nets of each marker are
# routed again too. That check is made in the scope of the changed nets alone: in run R10 it found 1,206 markers after
# the route of every wire, whose violation counts repeated R5's pass for pass, and R5's final database of that route
# passed sign-off's routing check with none, so the check does not read the rules as sign-off does and would route
# again a route that passes.
# obstructions for this route only
# a box of ECO_ROUTE_KEEPOUT covers a marker that sign-off's routing check found and the router does not see, so that no
# wire is drawn there again
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set obstructions {}
set keepout [eco_route_setting ECO_ROUTE_KEEPOUT ""]
if {[llength $keepout] % 5} {
  utl::error FLW 955 "eco route: ECO_ROUTE_KEEPOUT '$keepout' is not a list of layers, each with four coordinates"
}
foreach {layer x1 y1 x2 y2} $keepout {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 956 "eco route: ECO_ROUTE_KEEPOUT names the layer $layer, which the technology lacks"
  }
  set box {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend box [expr {round($value * $dbu)}]
  }
  lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$box]
  puts "eco route: obstruction on $layer at $x1 $y1 $x2 $y2 um"
}

file delete $drc_report $check_report
for {set attempt 1} {[llength $changed]} {incr attempt} {
  file delete $drc_report $check_report
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report {*}$arguments]} message]
  set reroute {}
  set markers $drc_report
  if {$scope eq "changed" && !$failed && [drc_count $drc_report] == 0} {
    drt::check_drc -output_file $check_report
    if {![file exists $check_report]} {
      utl::error FLW 953 "eco: the check of the whole die wrote no report"
    }
    set markers $check_report
    puts "eco: route $attempt clean in the router's report, [drc_count $check_report] markers over the whole die"
  }
  if {$failed} {
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend reroute [[$iterm getNet] getName]
      }
    }
  } elseif {[drc_count $markers] > 0} {
    set stream [open $markers]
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
  puts "eco: route $attempt [expr {$failed ? "stopped" : "left violations"}], rerouting [llength $reroute] nets: $reroute"
  destroy_wires $block $reroute
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# routing must be complete and clean
set violations [expr {[drc_count $drc_report] + [drc_count $check_report]}]
set routed [design_is_routed -verbose]
puts "eco: $violations routing violations, design routed: $routed"
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
if {$violations > 0 || !$routed} {
  orfs_write_db $::env(RESULTS_DIR)/${output}-failed.odb
  utl::error FLW 951 "eco: $violations routing violations remain or nets are unrouted, see $drc_report and $check_report"
}
orfs_write_db $::env(RESULTS_DIR)/${output}.odb
