# detailed route of the nets that flow/eco_fix.tcl changed, over the kept wires of all others
# Each box of CCP_ECO_FIX_KEEPOUT (layer and corners in um) is a routing obstruction during this route only: the marker
# of R19 lies where the router, which does not see it, would draw the same wire again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_fix_placed.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set obstructions {}
foreach {layer x1 y1 x2 y2} $::env(CCP_ECO_FIX_KEEPOUT) {
  set box {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend box [expr {round($value * $dbu)}]
  }
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
  puts "eco fix route: obstruction on $layer at $x1 $y1 $x2 $y2 um"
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
set drc_report $::env(REPORTS_DIR)/5_6_eco_fix_drc.rpt
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
# a pin without an access point (DRT-1231) can stop the router on a net that was not changed, as in flow/eco_route.tcl,
# and the router can end with shorts and spacing markers between a changed net and kept wires, which it does not rip
# up (29 in R19's first attempt). In either case the nets named lose their wires too and the route runs again, eight
# times at most (R19 met such pins on scan enable nets).
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report {*}$additional_args \
    -drc_report_iter_step 5]} message]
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
  if {$attempt == 8 || ![llength $reroute]} {
    if {$failed} {
      utl::error FLW 962 "eco fix route: detailed routing failed: $message"
    }
    break
  }
  puts "eco fix route: route $attempt [expr {$failed ? "stopped" : "left [drc_count $drc_report] violations"}],\
    rerouting [llength $reroute] nets: $reroute"
  foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations [drc_count $drc_report]
set routed [design_is_routed -verbose]
puts "eco fix route: $violations routing violations, design routed: $routed"
if {$violations > 0 || !$routed} {
  orfs_write_db $::env(RESULTS_DIR)/5_6_eco_fix-failed.odb
  utl::error FLW 961 "eco fix route: $violations routing violations remain or nets are unrouted, see $drc_report"
}
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_fix.odb
