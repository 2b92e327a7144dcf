source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from the routing, one SPEF read into each corner
# the extraction is written out and its RC network removed from the block again, so that the written database holds
# no stale parasitics.
define_process_corner -ext_model_index 0 X
proc load_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# slack in ps and electrical misses at each corner
proc report_figures {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {check side} {setup max hold min} {
      lappend figures [format "%s worst %.1f tns %.1f" $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    foreach check {max_slew max_capacitance} {
      set report $::env(REPORTS_DIR)/5_4_eco_${title}_${corner}_$check.rpt
      report_check_types -scenes $corner -$check -violators > $report
      set stream [open $report]
      lappend figures "$check [regexp -all -line {\(VIOLATED\)$} [read $stream]]"
      close $stream
    }
    puts "eco $title $corner: [join $figures {, }]"
  }
}

load_extraction $::env(RESULTS_DIR)/5_3_fillcell.spef
report_figures before

# state before the repair
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# clock network stays as built
# the clock gates and root muxes are not held: their enable and select pins are loads of data nets, and repair_design
# stops with RSZ-3006 where it would buffer ahead of a held cell's pin (the lc gate's SE on R3's database). The gates'
# masters are barred from resizing, and the repair leaves clock nets alone.
set held {}
foreach db_net [sta::find_all_clk_nets] {
  if {![$db_net isDoNotTouch]} {
    lappend held $db_net
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend held $inst
      }
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: [llength $held] clock nets and drivers held"

# repair
# the changed nets get placement estimates while the untouched ones keep their extracted parasitics
est::set_parasitics_src placement
global_route -start_incremental
repair_design -verbose
# no buffer is removed: the incremental global router here starts from the routes stored in the database, where a net
# merged by a removed buffer has no segment at its new pins. On R2's database setup repair stopped with GRT-0703 on its
# first move, and buffer removal comes first in its sequence; this is the likely cause, not yet confirmed by a run.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose
foreach object $held {
  $object setDoNotTouch 0
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set changed [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed $name 1
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed] nets to reroute"
proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $block [dict keys $changed]

# a repair-only run ends here, with figures on the extraction and on placement estimates for the changed nets, so that
# an ECO can be judged without its detailed route
if {[env_var_equals CCP_ECO_REPAIR_ONLY 1]} {
  report_figures repaired
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  exit
}

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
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
unset route_log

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

load_extraction $::env(RESULTS_DIR)/5_4_eco.spef
report_figures after
