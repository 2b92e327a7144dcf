source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from the routing, one SPEF read into each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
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

# threshold swaps on the extracted parasitics
# An LVT cell on a path under the swap margin, or driving a pin over the slew limit, takes its SLVT twin. The twins'
# layouts differ only in their implant layers, so the wires stay as routed and the extracted parasitics stay true. On
# R16's routed database 705 swaps took setup at the slow corner from -27.5 to +40.0 ps, the same with the SPEF read
# again, where the buffering repair's +79.8 ps on placement estimates ended at -29.4 ps after the route of every wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
set swapped [dict create]
proc swap_to_slvt {name} {
  global block swapped
  if {[dict exists $swapped $name]} {
    return 0
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set base [footprint $master]
  if {$master ne "${base}_ASAP7_75t_L" || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|HB)} $base]} {
    return 0
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} {
    return 0
  }
  replace_cell $name [lindex $twin 0]
  dict set swapped $name $master
  return 1
}

set swap_margin $::env(CCP_ECO_SWAP_MARGIN)
for {set pass 1} {$pass <= 4} {incr pass} {
  set count 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $swap_margin -corner slow] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL"} {
        incr count [swap_to_slvt [get_full_name $inst]]
      }
    }
  }
  set report $::env(REPORTS_DIR)/5_4_eco_swap_slew_$pass.rpt
  report_check_types -scenes slow -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      set sta_pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $pin]]
      if {[llength $sta_pin] == 1} {
        set net [[sta::sta_to_db_pin $sta_pin] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
          incr count [swap_to_slvt [[[$net getFirstOutput] getInst] getName]]
        }
      }
    }
  }
  puts "eco: swap pass $pass, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}
puts "eco: [dict size $swapped] threshold swaps"
report_figures swapped

# repair
# the changed nets get placement estimates while the untouched ones keep their extracted parasitics
est::set_parasitics_src placement
global_route -start_incremental
# margins against the ECO's own route, which redoes every wire once a net has changed: setup went from +10.1 ps on
# estimates to -20.6 ps at sign-off in R14, from +41.4 to -21.1 ps in R15 and from +79.8 to -29.4 ps in R16, and in R14
# 6 pins that the repair had left at least 10% under the 0.32 ns slew limit ended up to 1.6% over it. Setup is repaired
# here only below the swaps' reach, since its gains on estimates did not last.
repair_design -slew_margin 20 -verbose
# no buffer is removed: the incremental global router here starts from the routes stored in the database, where a net
# merged by a removed buffer has no segment at its new pins. Without this flag setup repair stopped with GRT-0703 on
# R2's database (run E1) and with RSZ-0074 ("found route to 1 pins, expected 58", on a placement buffer's output net)
# on R4's (run E4); with it, R4's ECO changed 1,032 nets without a stop.
repair_timing -setup -setup_margin $::env(CCP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
source flow/scan_hold.tcl
# hold buffers stay off paths with less than 50 ps of setup slack. Shift paths between registers are repaired here to
# CCP_ECO_SCAN_HOLD_MARGIN, not to the 10 ps of the earlier steps: in R17 the ECO's route of every wire took 9.3 ps of
# the 10.0 ps of hold that this repair had left at the fast corner, and the worst hold after the repair is a shift path
# at that margin.
set ::env(CCP_SCAN_HOLD_MARGIN) $::env(CCP_ECO_SCAN_HOLD_MARGIN)
repair_hold 50 15

# slew misses that the repair leaves
# repair_design judges a routed net by its Steiner estimate, so a net whose route goes round the keep-out can stay over
# the limit on its extracted parasitics (net17351 of run R14, 377 ps at a pin 61 um east of its driver, unchanged by the
# repair). Each such load pin gets a buffer of its own halfway from the driver, moved north of the keep-out.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0} {
    set keepout [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set slew_pins {}
foreach corner {slow fast} {
  set report $::env(REPORTS_DIR)/5_4_eco_slew_misses_$corner.rpt
  report_check_types -scenes $corner -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin] && $pin ni $slew_pins} {
      lappend slew_pins $pin
    }
  }
}
set slew_buffers 0
foreach pin $slew_pins {
  set sta_pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $pin]]
  set iterm [expr {[llength $sta_pin] == 1 ? [sta::sta_to_db_pin $sta_pin] : "NULL"}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    puts "eco: slew miss at $pin left to sign-off"
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco: slew miss at $pin left to sign-off"
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign $keepout keepout_x0 keepout_x1 keepout_y1
  if {[llength $keepout] && $x > $keepout_x0 && $x < $keepout_x1 && $y < $keepout_y1} {
    set y [expr {$keepout_y1 + $dbu}]
  }
  insert_buffer -load_pins $sta_pin -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}
puts "eco: [llength $slew_pins] slew misses after the repair, $slew_buffers buffers inserted"

foreach object $held {
  $object setDoNotTouch 0
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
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
  } elseif {[footprint [lindex [dict get $cells_before $name] 0]] ne [footprint [lindex $now 0]]} {
    incr resized
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $now 1 end]} {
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

# global routing of the changed nets, whose guides the route session reads from the database
# the detailed route runs in a session of its own: in this one, which holds the extraction of two corners, it ran out
# of memory at 43 GB on run R3's database (run E2).
report_figures repaired
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set stream [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
