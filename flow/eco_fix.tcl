# second ECO on the first ECO's routed database: threshold swaps and slew buffers, then a route of every wire
# The first ECO's hold and slew buffers make its route redo every signal wire, and that route moves setup, slew and
# routing markers again. This stage works on the extracted parasitics of that routed database:
# - LVT cells on paths under CCP_ECO_SWAP_MARGIN of setup slack take their SLVT twins, as in flow/eco.tcl, unless a pin
#   of the cell holds by less than CCP_SWAP_HOLD_GUARD ps (a swap speeds hold paths through the cell too);
# - the load pins of each net over the slew limit are split into groups whose bounding box has a half-perimeter of at
#   most CCP_ECO_FIX_GROUP um, and each group gets a BUFx8 at its middle, which drives it.
# The changed nets get global-route guides here, and flow/eco_route.tcl then routes every signal wire from the guides,
# with the obstructions of CCP_ECO_FIX_KEEPOUT over the places of sign-off's routing markers. A route of the changed
# nets alone over the kept wires of the others did not end clean on this block: 29 shorts and spacing markers against
# kept wires stayed through every route that was tried.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_fix.spef
}

# slew pins over the limit at a corner
proc slew_pins {corner title} {
  set report $::env(REPORTS_DIR)/5_6_eco_fix_${title}_slew_$corner.rpt
  report_check_types -scenes $corner -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
proc report_figures {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {check side} {setup max hold min} {
      lappend figures [format "%s worst %.1f tns %.1f" $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    lappend figures "max_slew [llength [slew_pins $corner $title]]"
    puts "eco fix $title $corner: [join $figures {, }]"
  }
}
report_figures before

# threshold swaps
set guard $::env(CCP_SWAP_HOLD_GUARD)
set swapped [dict create]
set guarded [dict create]
# the SLVT twin of an LVT cell that may be swapped, or an empty string
proc slvt_twin {inst} {
  global swapped guarded
  set name [get_full_name $inst]
  if {[dict exists $swapped $name] || [dict exists $guarded $name]} {
    return ""
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    return ""
  }
  set master [[$db_inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|HB)} $base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  return [expr {[llength $twin] ? [lindex $twin 0] : ""}]
}
# the worst hold slack at the cell's pins, in ps
proc hold_slack {inst} {
  set worst INF
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
# clock nets' drivers stay as built
set held {}
foreach db_net [sta::find_all_clk_nets] {
  foreach iterm [$db_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
# each pass gathers the candidates and their hold slack on one timing state and then swaps, since a swap makes the
# timer's paths stale
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $::env(CCP_ECO_SWAP_MARGIN) -corner slow] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL"} {
        set twin [slvt_twin $inst]
        if {$twin ne ""} {
          dict set candidates [get_full_name $inst] [list $inst $twin]
        }
      }
    }
  }
  set slacks [dict create]
  dict for {name entry} $candidates {
    dict set slacks $name [hold_slack [lindex $entry 0]]
  }
  set count 0
  dict for {name entry} $candidates {
    set slack [dict get $slacks $name]
    if {$slack ne "INF" && $slack < $guard} {
      dict set guarded $name $slack
      continue
    }
    dict set swapped $name [get_full_name [lindex $entry 1]]
    replace_cell $name [lindex $entry 1]
    incr count
  }
  puts "eco fix: swap pass $pass, [dict size $candidates] candidates, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}
puts "eco fix: [dict size $swapped] threshold swaps, [dict size $guarded] cells kept for hold"
report_figures swapped

# state before the buffers
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# slew buffers
# the changed nets get placement estimates while the untouched ones keep their extracted parasitics
est::set_parasitics_src placement
global_route -start_incremental
set loads [dict create]
foreach corner {slow fast} {
  foreach pin [slew_pins $corner swapped] {
    set sta_pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $pin]]
    set iterm [expr {[llength $sta_pin] == 1 ? [sta::sta_to_db_pin $sta_pin] : "NULL"}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"
        || [$iterm isOutputSignal]} {
      puts "eco fix: slew miss at $pin left to sign-off"
      continue
    }
    set net [[$iterm getNet] getName]
    if {![dict exists $loads $net] || $pin ni [dict get $loads $net]} {
      dict lappend loads $net $pin
    }
  }
}
# load pins split in two along the longer side of their bounding box until each group's half-perimeter is at most
# the given length in um; each group is a list of pins with their locations in um
proc load_groups {pins limit} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $limit || [llength $pins] < 2} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}
set buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $loads {
  set located {}
  foreach pin $pins {
    set sta_pin [get_pins [string map [list {[} {\[} {]} {\]}] $pin]]
    lassign [[[sta::sta_to_db_pin $sta_pin] getInst] getLocation] x y
    lappend located [list $sta_pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach group [load_groups $located $::env(CCP_ECO_FIX_GROUP)] {
    set sta_pins {}
    set sx 0.0
    set sy 0.0
    foreach pin $group {
      lassign $pin sta_pin x y
      lappend sta_pins $sta_pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    insert_buffer -load_pins $sta_pins -buffer_cell BUFx8_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_fix_slew_buffer_$buffers -net_name eco_fix_slew_net_$buffers
    puts [format "eco fix: %s, %d of %d load pins over the slew limit, buffer at (%.1f, %.1f) um" $net \
      [llength $group] [llength $pins] $x $y]
    incr buffers
  }
}

foreach inst $held {
  $inst setDoNotTouch 0
}

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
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

# nets on new or moved cells lose their wires and get guides of their own
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco fix: [dict size $swapped] threshold swaps, $buffers slew buffers, [dict size $changed] nets changed:\
  [dict keys $changed]"
report_figures repaired
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt
set stream [open $::env(RESULTS_DIR)/5_6_eco_fix_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_fix_placed.odb
