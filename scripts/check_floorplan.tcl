# inputs: CHECK_ODB, CHECK_FLOORPLAN_ODB, CHECK_NETLIST, CHECK_CONFIG, CHECK_UTILIZATION and CHECK_FEED_DIE
set failures 0

proc report {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# targets
# the plan's utilization of the outline being checked
if {![info exists ::env(CHECK_UTILIZATION)] || ![string is double -strict $::env(CHECK_UTILIZATION)]} {
  report 0 "utilization target" "CHECK_UTILIZATION must give the plan's utilization of this outline"
  set utilization_target 0.0
} else {
  set utilization_target $::env(CHECK_UTILIZATION)
}
set aspect_target 1.5

# flow settings
# a derivative's settings file includes flow/config.mk first, and its own settings override those
set config [dict create]
proc read_settings {path} {
  global config
  if {[catch {open $path} file]} {
    report 0 settings "cannot read the flow configuration: $file"
    return
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^include\s+(\S+)\s*$} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set config $name $value
    }
  }
  close $file
}
read_settings $::env(CHECK_CONFIG)
proc setting {name} {
  global config
  return [expr {[dict exists $config $name] ? [dict get $config $name] : "(unset)"}]
}
report [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] "routing layers" \
  "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], target M2 to M7"
report [expr {[setting CCP_UTILIZATION] == $utilization_target && [setting CCP_ASPECT] == $aspect_target}] "floorplan settings" \
  "utilization [setting CCP_UTILIZATION], aspect [setting CCP_ASPECT], targets $utilization_target and $aspect_target"
report [expr {[setting IO_PLACER_H] in {M4 M6} && [setting IO_PLACER_V] eq "M5"}] "pin layer settings" \
  "horizontal [setting IO_PLACER_H], vertical [setting IO_PLACER_V]"

# utilization at the floorplan, counted as cells, taps and macros over the core
proc utilization {block} {
  set ::dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}
set floorplan [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan $::env(CHECK_FLOORPLAN_ODB)} message]} {
  report 0 "utilization at floorplan" "cannot read the floorplan database: $message"
} else {
  set value [utilization [[$floorplan getChip] getBlock]]
  report [near $value $utilization_target 2.0] "utilization at floorplan" [format "%.1f%%, target %.0f%% within 2 points" $value $utilization_target]
}

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  report 0 database "cannot read the placed database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
report 1 "placed utilization" [format "%.1f%% with repair buffers, for the record" [utilization $block]]
report [near [expr {$width / $height}] $aspect_target 0.01] "die aspect" [format "%.3f x %.3f um, width %.3f times height" $width $height [expr {$width / $height}]]

# the static-drop feed points in the sign-off configuration are made for the die in CHECK_FEED_DIE
if {![info exists ::env(CHECK_FEED_DIE)] || [llength $::env(CHECK_FEED_DIE)] != 2} {
  report 0 "feed-point die" "CHECK_FEED_DIE must give the width and height the feed points were made for"
} else {
  lassign $::env(CHECK_FEED_DIE) feed_width feed_height
  report [expr {[near $width $feed_width 0.005] && [near $height $feed_height 0.005]}] "feed-point die" \
    [format "feed points made for %s x %s um, die %.3f x %.3f um" $feed_width $feed_height $width $height]
}

# keep-out
set keepout_width [expr {$width / 5}]
set keepout_height [expr {$height / 6}]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == 0 && [near [um [$box getDX]] $keepout_width 1.0] && [near [um [$box getDY]] $keepout_height 0.6] \
      && [near [um [expr {[$box xMin] + [$box xMax]}]] $width 0.2]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
report [expr {[llength $keepout] == 4}] "keep-out blockage" [format "hard blockage of %.1f x %.1f um centred on the south edge" $keepout_width $keepout_height]
if {[llength $keepout] == 4} {
  lassign $keepout kx0 ky0 kx1 ky1
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $covered ? [continue] : $layer}}]
  report [expr {[llength $missing] == 0}] "keep-out obstructions" "missing on {$missing}"

  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      lappend inside [$inst getName]
    }
  }
  report [expr {[llength $inside] == 0}] "keep-out cells" "[llength $inside] instances inside [lrange $inside 0 2]"

  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] eq "M7"} {
          continue
        }
        if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMin] < $ky1} {
          lappend grid [[$box getTechLayer] getName]
        }
      }
    }
  }
  report [expr {[llength $grid] == 0}] "keep-out grid" "[llength $grid] supply shapes below M7 inside [lsort -unique $grid]"
}

# pins by side
proc side {bterm} {
  global width height
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return {unplaced {} 0}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set direction [[$box getTechLayer] getDirection]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == 0} {
    return [list west $direction $y]
  } elseif {[near [um [$box xMax]] $width 0.001]} {
    return [list east $direction $y]
  } elseif {[$box yMin] == 0} {
    return [list south $direction $x]
  }
  return [list north $direction $x]
}
set wrong {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match mesh_* $name]} {
    set expected {west HORIZONTAL}
  } elseif {[string match fab_* $name] && $name ne "fab_rst_n"} {
    set expected {east HORIZONTAL}
  } else {
    set expected {south VERTICAL}
  }
  lassign [side $bterm] where direction position
  dict incr counts $where
  if {$where ne [lindex $expected 0] || $direction ne [lindex $expected 1]} {
    lappend wrong "$name ($where $direction)"
  } elseif {$where eq "south" && [llength $keepout] == 4 && $position > [um $kx0] && $position < [um $kx1]} {
    lappend wrong "$name (in the keep-out span)"
  } elseif {$name eq "fab_clk" && ![near $position [expr {$height / 2}] [expr {$height / 10}]]} {
    lappend wrong "$name (not at mid height)"
  } elseif {$name eq "core_clk" && [llength $keepout] == 4 && !($position < [um $kx0] && $position > [um $kx0] - 20)} {
    lappend wrong "$name (not beside the keep-out)"
  }
}
report [expr {[llength $wrong] == 0}] "pin sides" "$counts; [llength $wrong] misplaced [lrange $wrong 0 4]"

# macros
set macros [dict create]
set outside {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || ![$inst isPlaced]} {
    lappend outside [$inst getName]
  }
  if {[string match *u_line_cache* [$inst getName]] && $master eq "fakeram_256x128"} {
    dict lappend macros data $inst
  } elseif {[string match *u_line_cache* [$inst getName]] && $master eq "fakeram7_256x34"} {
    dict lappend macros cache_tags $inst
  } elseif {[string match *u_snoop_filter* [$inst getName]] && $master eq "fakeram7_256x34"} {
    dict lappend macros filter_tags $inst
  } elseif {[string match *u_bridge* [$inst getName]] && $master eq "fakeregfile_64x64"} {
    dict lappend macros bridge $inst
  } else {
    dict lappend macros other $inst
  }
}
set found [lmap group {data cache_tags filter_tags bridge other} {expr {[dict exists $macros $group] ? [llength [dict get $macros $group]] : 0}}]
report [expr {$found eq "8 2 4 8 0"} ] "macro groups" "data, cache tags, filter tags, bridge, other: $found, expected 8 2 4 8 0"
report [expr {[llength $outside] == 0}] "macros inside the die" "[llength $outside] outside or unplaced [lrange $outside 0 2]"

# pins face the channel inside each pair: every macro in R0 (pins west) has a mirrored partner (MY, pins east) to
# its west at the same height, a channel apart, and every mirrored macro has such a partner to its east.
set unpaired {}
dict for {group insts} $macros {
  foreach inst $insts {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend unpaired "[$inst getName] ($orient)"
      continue
    }
    set partner 0
    foreach other $insts {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} {
        continue
      }
      set gap [expr {$orient eq "R0" ? [um [expr {[$box xMin] - [$other_box xMax]}]] : [um [expr {[$other_box xMin] - [$box xMax]}]]}]
      if {[$other getOrient] eq [expr {$orient eq "R0" ? "MY" : "R0"}] && $gap >= 2.0 && $gap <= 20.0} {
        set partner 1
      }
    }
    if {!$partner} {
      lappend unpaired "[$inst getName] ($orient)"
    }
  }
}
report [expr {[llength $unpaired] == 0}] "macro orientation" "[llength $unpaired] macros without a facing partner [lrange $unpaired 0 2]"

set misplaced {}
foreach inst [concat [dict get $macros data] [dict get $macros bridge]] {
  if {[dict exists $macros bridge] && $inst in [lrange [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} [dict get $macros bridge]] 2 end]} {
    continue
  }
  if {[um [expr {[$die yMax] - [[$inst getBBox] yMax]}]] > 0.1} {
    lappend misplaced "[$inst getName] (not on the north edge)"
  }
}
if {[llength $keepout] == 4} {
  foreach inst [concat [dict get $macros filter_tags] [dict get $macros cache_tags]] {
    set box [$inst getBBox]
    if {[$box yMin] != 0} {
      lappend misplaced "[$inst getName] (not on the south edge)"
    }
    if {([string match *u_snoop_filter* [$inst getName]] && [$box xMax] > $kx0) || ([string match *u_line_cache* [$inst getName]] && [$box xMin] < $kx1)} {
      lappend misplaced "[$inst getName] (wrong side of the keep-out)"
    }
  }
}
set data_east [tcl::mathfunc::max {*}[lmap inst [dict get $macros data] {[$inst getBBox] xMax}]]
foreach inst [dict get $macros bridge] {
  if {[[$inst getBBox] xMin] < $data_east} {
    lappend misplaced "[$inst getName] (not east of the data row)"
  }
}
report [expr {[llength $misplaced] == 0}] "macro positions" "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

# scan chains
# each chain is traced from scan_in through SI and QN, across buffers that repair may have added, to the AND with
# scan_mode that drives its scan_out. Each flop's clock is traced back to its port through gates and root muxes.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the net that a buffer chain starts from
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# the loads of a net, seen through buffers
proc loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [output_net [$iterm getInst]]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_ports {net} {
  global clock_memo
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set inputs {}
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_memo($net) [lsort -unique $ports]
  return $clock_memo($net)
}

proc domain {flop} {
  set ports [clock_ports [[$flop findITerm CLK] getNet]]
  return [join [lsearch -all -inline -regexp $ports {^(core|fab)_clk$}]]
}

# synchronizer instances, from the module hierarchy of the synthesized netlist
set sync_paths {}
set netlist_path $::env(CHECK_NETLIST)
if {[catch {open $netlist_path} file]} {
  report 0 "synchronizer instances" "cannot read $netlist_path"
} else {
  set lines [split [read $file] "\n"]
  close $file
  set children [dict create]
  foreach line $lines {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> module]} {
      dict set children $module {}
    }
  }
  foreach line $lines {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> module]} {
      continue
    }
    if {[regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> child name] && [dict exists $children $child]} {
      dict lappend children $module [list $child $name]
    }
  }
  set pending [list [list [$block getName] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    foreach child [dict get $children $module] {
      lassign $child child_module name
      set child_path [string trimleft "$path/[string map {[ \\[ ] \\]} $name]" /]
      if {[regexp {^ccp_(reset_)?sync($|\$)} $child_module]} {
        lappend sync_paths $child_path
      } else {
        lappend pending [list $child_module $child_path]
      }
    }
  }
  report [expr {[llength $sync_paths] > 0}] "synchronizer instances" "[llength $sync_paths] found in the netlist"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set chains {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set seen [dict create]
  while {1} {
    set next {}
    foreach load [loads $net] {
      if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1 || [dict exists $seen [lindex $next 0]]} {
      break
    }
    set flop [lindex $next 0]
    dict set seen $flop 1
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  set ending ""
  foreach load [loads $net] {
    if {[string match *dbITerm $load] && [string match AND2* [[[$load getInst] getMaster] getName]]} {
      set gate [$load getInst]
      set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [source_net [$iterm getNet]] : [continue]}}]
      set outputs [lmap bterm [loads [output_net $gate]] {expr {[string match *dbBTerm $bterm] ? [$bterm getName] : [continue]}}]
      if {$scan_mode_net in $inputs && "scan_out\[$chain\]" in $outputs} {
        set ending $gate
      }
    }
  }
  if {[llength $members] == 0 || $ending eq ""} {
    lappend broken $chain
  }
  lappend chains $members
}

set stitched [tcl::mathop::+ {*}[lmap members $chains {llength $members}]]
if {$stitched == 0} {
  report 0 "scan chains" "no chain is stitched in this database ($scan_flops scan flops); chains are stitched after global placement, so a floorplan database has none"
} else {
  report [expr {[llength $broken] == 0}] "scan chain ends" "chains without scan_in to SI or without an AND with scan_mode to scan_out: {$broken}"
  report [expr {$stitched == $scan_flops}] "scan coverage" "$stitched of $scan_flops scan flops in chains"

  set lengths [dict create core_clk {} fab_clk {}]
  set mixed {}
  set sync_ends {}
  set index 0
  foreach members $chains {
    set domains [lsort -unique [lmap flop $members {domain $flop}]]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {core_clk fab_clk}} {
      lappend mixed "$index {$domains}"
    } else {
      dict lappend lengths [lindex $domains 0] [llength $members]
    }
    set last [[lindex $members end] getName]
    foreach path $sync_paths {
      if {[string first "$path/" $last] == 0} {
        lappend sync_ends "$index ($last)"
      }
    }
    incr index
  }
  report [expr {[llength $mixed] == 0}] "scan chain domains" "chains with more or other than one of core_clk and fab_clk: {$mixed}"
  set core [dict get $lengths core_clk]
  set fab [dict get $lengths fab_clk]
  report [expr {[llength $core] == 6 && [llength $fab] == 2}] "scan chain count" "[llength $core] on core_clk, [llength $fab] on fab_clk, expected 6 and 2"
  set balanced 1
  foreach domain_lengths [list $core $fab] {
    if {[llength $domain_lengths] && [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
      set balanced 0
    }
  }
  report $balanced "scan chain balance" "core_clk {$core}, fab_clk {$fab}"
  report [expr {[llength $sync_ends] == 0}] "scan chain last flops" "chains ending on a synchronizer flop: {$sync_ends}"
}

puts [expr {$failures ? "floorplan check: $failures FAILED" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
