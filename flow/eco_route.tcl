source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# nets that the repair changed
set stream [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream
puts "eco route: [llength $changed] nets changed"

# every signal net is routed again from its guides
# routing only the changed nets over the kept wires of the others ended R4's first ECO with 3.5 million violations
# after the first pass and a crash on wires of untouched nets (checkConnectivity break), so with any change the old
# wires all go and the route starts from the guides, as the flow's own detailed route does. With the untouched nets'
# guides removed as well (run E4), the route kept the wires with no violation in its first tenth, but that pass walked
# the whole die (pin access alone 11.5 minutes) and grew to 30 GB at 4 threads before it was killed, so that form
# promises no saving in time or memory here.
set rerouted 0
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco route: wires removed from $rerouted nets"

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

# a pin without an access point (DRT-1231) can stop the router on a net that the repair never touched, and a few
# violations can stay where they were before the ECO. Such nets lose their wires too and the route is run again.
# with nothing changed the route is skipped, since a detailed route on the routed database still works over the
# whole die
file delete $drc_report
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
      if {[$block findNet $name] ne "NULL"} {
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
