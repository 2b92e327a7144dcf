# clock trim: threshold swaps in the clock tree after the last route, without routing again
# The tree is balanced on placement estimates (flow/post_cts.tcl), and each route after it moves the leaves' arrivals
# by a few ps either way. This step takes the second ECO's routed database and its extracted parasitics and brings the
# latest clock pins of each domain back under CCP_TRIM_INSERTION ps at the slow corner, measured as the trunk report
# measures insertion: the late rise arrival in the functional mode (scan_mode and scan_en held low), derates included.
# Each pass takes the latest clock pin over that target on whose path from the clock port a repeater (BUF, INV, HB) of
# LVT or RVT is left, and swaps the repeater nearest to the pin for its SLVT twin. The twins share their footprint and
# pin shapes and differ only in their threshold implant, so no wire changes.
# A swap makes every register and memory behind the repeater clock earlier, which takes hold slack from the paths that
# they launch and setup slack from the paths that they capture. It stands only if, in the flow's SDC (functional and
# shift paths in one session) at the slow and fast corners:
# - the worst hold slack at the output pins behind it stays at least CCP_TRIM_HOLD_GUARD ps, or where it was before if
#   that was less, and the same for the block's worst hold slack at each corner;
# - the worst setup slack at their data pins stays at least CCP_TRIM_SETUP_GUARD ps, or where it was, and the same for
#   the block's worst setup slack at each corner;
# - the domain's skew at the slow corner does not grow.
# Otherwise it is undone and its repeater is not tried again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_fix.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_clock_trim.spef
}
set target $::env(CCP_TRIM_INSERTION)
set hold_guard $::env(CCP_TRIM_HOLD_GUARD)
set setup_guard $::env(CCP_TRIM_SETUP_GUARD)
foreach {name value} [list CCP_TRIM_INSERTION $target CCP_TRIM_HOLD_GUARD $hold_guard \
    CCP_TRIM_SETUP_GUARD $setup_guard] {
  if {![string is double -strict $value]} {
    utl::error FLW 960 "$name is '$value', not a number of ps"
  }
}

# the clock network from the functional clock ports, as the trunk report reads it (scripts/clock_network.tcl)
source [file join [file dirname [info script]] .. scripts clock_network.tcl]
clock_network $block {core_clk fab_clk}
if {[llength $sinks] == 0} {
  utl::error FLW 961 "no clock pin reached from core_clk or fab_clk"
}
puts "clock trim: [llength $sinks] clock pins behind core_clk and fab_clk"

# the instances on the clock path of a pin, from the pin towards the port
proc clock_path {iterm} {
  set path {}
  foreach stage [clock_path_stages $iterm] {
    set path [linsert $path 0 [lindex $stage 0]]
  }
  return $path
}

# the SLVT twin of a repeater of another threshold, or an empty string
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV|HB)[A-Za-z0-9]*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

# the repeaters behind an instance and the clock pins that they lead to
proc sinks_behind {inst} {
  set found {}
  foreach sink $::sinks {
    if {$inst in [clock_path [lindex $sink 2]]} {
      lappend found [lindex $sink 2]
    }
  }
  return $found
}

proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 963 "[llength $pin] timer pins match $name"
  }
  return $pin
}

# functional arrivals at the slow corner, in ps: a list of {arrival clock iterm}
# Each change of the case analysis and each swap is followed by a full update of the timer: after an incremental one,
# a swap behind a case analysis that had just been taken off read -4.6 ns of setup slack at the slow corner, where a
# session without case analysis read -1.1 ps of change for the same swap.
proc functional_mode {on} {
  if {$on} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  } else {
    unset_case_analysis [get_ports {scan_mode scan_en}]
  }
  sta::find_timing_cmd 1
}
proc arrivals {} {
  functional_mode 1
  set values {}
  foreach sink $::sinks {
    lassign $sink clock region iterm
    set value [get_property [pin_of $iterm] arrival_max_rise]
    if {![string is double -strict $value]} {
      utl::error FLW 962 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend values [list $value $clock $iterm]
  }
  functional_mode 0
  return [lsort -real -decreasing -index 0 $values]
}
# insertion and skew of each clock: a dict of clock to {latest earliest}
proc spread {values} {
  set figures [dict create]
  foreach entry $values {
    lassign $entry value clock
    if {![dict exists $figures $clock]} {
      dict set figures $clock [list $value $value]
    } else {
      lassign [dict get $figures $clock] high low
      dict set figures $clock [list [expr {max($high, $value)}] [expr {min($low, $value)}]]
    }
  }
  return $figures
}
proc report_spread {title values} {
  dict for {clock figures} [spread $values] {
    lassign $figures high low
    puts [format "clock trim %s: %s insertion %.1f ps, skew %.1f ps at the slow corner" $title $clock $high \
      [expr {$high - $low}]]
  }
}

# the worst slack of a kind over the signal pins of the instances behind a repeater, in ps
proc worst_pin_slack {iterms kind} {
  set worst ""
  foreach iterm $iterms {
    foreach pin_iterm [[$iterm getInst] getITerms] {
      set type [[$pin_iterm getMTerm] getSigType]
      if {$type in {POWER GROUND CLOCK} || [$pin_iterm getNet] eq "NULL"} {
        continue
      }
      if {($kind eq "hold") != [$pin_iterm isOutputSignal]} {
        continue
      }
      set slack [get_property [pin_of $pin_iterm] [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc worst_block_slack {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
# the figures that a swap must keep: a dict of name to {value guard}
proc guarded_figures {iterms} {
  set figures [dict create]
  dict set figures "hold behind it" [list [worst_pin_slack $iterms hold] $::hold_guard]
  dict set figures "setup behind it" [list [worst_pin_slack $iterms setup] $::setup_guard]
  foreach corner {slow fast} {
    dict set figures "$corner hold" [list [worst_block_slack $corner min] $::hold_guard]
    dict set figures "$corner setup" [list [worst_block_slack $corner max] $::setup_guard]
  }
  return $figures
}
# the figures a swap broke, as text
proc broken {before after} {
  set misses {}
  dict for {name entry} $before {
    lassign $entry value guard
    set now [lindex [dict get $after $name] 0]
    if {$value eq "" || $now eq ""} {
      continue
    }
    set floor [expr {min($value, $guard)}]
    if {$now < $floor} {
      lappend misses [format "%s %.1f ps (%.1f before), under %.1f" $name $now $value $floor]
    }
  }
  return $misses
}

set values [arrivals]
report_spread before $values
set tried [dict create]
set swaps 0
set exhausted 0
# each pass takes about 40 s on this block, and one swap served run R22
for {set pass 1} {$pass <= 20} {incr pass} {
  # the repeater nearest to the latest pin over the target that still has one to swap
  set chosen ""
  foreach entry $values {
    lassign $entry value clock iterm
    if {$value <= $target} {
      break
    }
    foreach inst [clock_path $iterm] {
      if {![dict exists $tried [$inst getName]] && [slvt_twin $inst] ne ""} {
        set chosen [list $inst $value $clock $iterm]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    set exhausted 1
    break
  }
  lassign $chosen inst value clock iterm
  set name [$inst getName]
  dict set tried $name 1
  set old [[$inst getMaster] getName]
  set twin [slvt_twin $inst]
  set behind [sinks_behind $inst]
  lassign [dict get [spread $values] $clock] high low
  set skew_before [expr {$high - $low}]
  set before [guarded_figures $behind]
  replace_cell $name $twin
  sta::find_timing_cmd 1
  set after [guarded_figures $behind]
  set new_values [arrivals]
  lassign [dict get [spread $new_values] $clock] high low
  set misses [broken $before $after]
  if {$high - $low > $skew_before} {
    lappend misses [format "%s skew %.1f ps, over %.1f" $clock [expr {$high - $low}] $skew_before]
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[llength $misses]} {
    replace_cell $name [lindex [get_lib_cells */$old] 0]
    sta::find_timing_cmd 1
    puts [format "clock trim pass %d: %s (%s) kept for %s at %.1f ps, %d clock pins behind it: %s" $pass $name \
      $old $pin $value [llength $behind] [join $misses {; }]]
    set values [arrivals]
    continue
  }
  incr swaps
  set values $new_values
  puts [format "clock trim pass %d: %s %s to %s for %s at %.1f ps, %d clock pins behind it; now %s insertion %.1f ps" \
    $pass $name $old [get_name $twin] $pin $value [llength $behind] $clock $high]
  dict for {figure entry} $after {
    puts [format "  %s %.1f ps (%.1f before)" $figure [lindex $entry 0] [lindex [dict get $before $figure] 0]]
  }
}
report_spread after $values
set latest [lindex $values 0]
if {[lindex $latest 0] > $target} {
  set iterm [lindex $latest 2]
  puts [format "clock trim: %s at %.1f ps stays over the target of %.1f ps, %s" \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lindex $latest 0] $target \
    [expr {$exhausted ? "with no repeater left to swap on the paths of the pins over it" : "after the last pass"}]]
}
puts "clock trim: $swaps repeaters swapped to SLVT"
orfs_write_db $::env(RESULTS_DIR)/5_7_clock_trim.odb
