set margin 20.0
set listed 5
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/ccp_flow.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set platform /opt/orfs/flow/platforms/asap7
set roots {core u_clock_ctrl.u_mux_core/u_mux fab u_clock_ctrl.u_mux_fab/u_mux}
set classes {
  a "same domain, D or memory pin"
  b "scan shift, Q to SI"
  c "between domains, scan_clk"
  d "port paths"
  e "others"
}

proc stop {reason} {
  puts "hold classes: FAIL ($reason)"
  exit 1
}

if {$corner ni {SS TT FF}} {
  stop "unknown corner $corner"
}

# liberty of the corner, every flavour and the memories
if {![info exists ::env(CHECK_LIBERTY)]} {
  stop "CHECK_LIBERTY does not name the folder of the sequential views"
}
set libraries [concat \
  [lmap name {AO OA SIMPLE} { format asap7sc7p5t_%s_@_%s_nldm_211120.lib.gz $name $corner }] \
  [list asap7sc7p5t_INVBUF_@_${corner}_nldm_220122.lib.gz]]
set files {}
foreach flavour {RVT LVT SLVT} {
  foreach name $libraries {
    lappend files $platform/lib/NLDM/[string map [list @ $flavour] $name]
  }
  lappend files $::env(CHECK_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  lappend files $platform/lib/NLDM/$macro.lib
}
suppress_message STA 1212
suppress_message STA 1010
foreach file $files {
  if {[catch {read_liberty $file} message]} {
    stop "cannot read $file: $message"
  }
}

if {[catch {read_db $database} message]} {
  stop "cannot read the database '$database': $message"
}
set block [ord::get_db_block]

# clock domains
foreach {domain name} $roots {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no root mux $name"
  }
  dict set root_of $inst $domain
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# a register's domain is the root mux that its clock net traces back to, through repeaters and regional gates
set net_domains [dict create]
set repeaters 0
proc net_domain {net} {
  if {$net eq "NULL"} {
    return none
  }
  if {[dict exists $::net_domains $net]} {
    return [dict get $::net_domains $net]
  }
  set domain none
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[dict exists $::root_of $inst]} {
      set domain [dict get $::root_of $inst]
    } elseif {[$inst findITerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
      set domain [net_domain [$gate_clock getNet]]
    } elseif {[is_repeater $inst]} {
      incr ::repeaters
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set domain [net_domain [$iterm getNet]]
        }
      }
    }
  }
  dict set ::net_domains $net $domain
  return $domain
}

proc pin_domain {pin} {
  if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
    return port
  }
  return [net_domain [[sta::sta_to_db_pin $pin] getNet]]
}

# the clock pin whose edge launches an output, from the cell's own arcs
set launch_ports [dict create]
proc launch_domain {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return none
  }
  set key [list [$cell name] [$pin port_name]]
  if {![dict exists $::launch_ports $key]} {
    set clock_port ""
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] ne "NULL" && [$arcs role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arcs to] name] eq [$pin port_name]} {
        set clock_port [[$arcs from] name]
      }
    }
    dict set ::launch_ports $key $clock_port
  }
  set clock_port [dict get $::launch_ports $key]
  set pins [$inst pin_iterator]
  set domain none
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other port_name] eq $clock_port} {
      set domain [pin_domain $other]
    }
  }
  $pins finish
  return $domain
}

proc instance_pins {inst direction} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq $direction} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc end_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return memory
  }
  set kinds {D D SI SI SE SE ENA enable}
  return [expr {[dict exists $kinds [$pin port_name]] ? [dict get $kinds [$pin port_name]] : [$pin port_name]}]
}

# register clock pins by domain
set clock_pins [dict create core {} fab {} none {} port {}]
set register_insts [dict create core {} fab {} none {} port {}]
foreach pin [all_registers -clock_pins] {
  set domain [pin_domain $pin]
  dict lappend clock_pins $domain $pin
  dict lappend register_insts $domain [$pin instance]
}
if {$repeaters == 0} {
  stop "clock tree not built, no repeater between the root muxes and the registers"
}

# parasitics
# shared with the other timing checks: extracted, read from SPEF or estimated, and load_parasitics to read them again
source [file join [file dirname [info script]] timing_parasitics.tcl]

# constraints from the project's root, with the tree's latency
set clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop "cannot read $sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

load_parasitics
if {$extracted ne ""} {
  file delete $extracted
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

proc classify {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch [launch_domain $start]
  set capture [pin_domain [get_property $end endpoint_clock_pin]]
  if {[$finish is_top_level_port]} {
    set capture port
  }
  set kind [end_kind $finish]
  set clocks "[clock_name [get_property $end startpoint_clock]]>[clock_name [get_property $end endpoint_clock]]"
  if {$launch eq "port" || $capture eq "port"} {
    set class d
  } elseif {$launch in {core fab} && $capture in {core fab} && $launch ne $capture} {
    set class [expr {$clocks eq "scan_clk>scan_clk" ? "c" : "e"}]
  } elseif {$launch ne $capture || $launch eq "none"} {
    set class e
  } elseif {$kind eq "SI"} {
    set class b
  } elseif {$kind in {D memory}} {
    set class a
  } else {
    set class e
  }
  return [list $class [get_property $end slack] [get_full_name $start] [get_full_name $finish] $launch $capture $kind $clocks]
}

puts "hold classes for $database, corner $corner, $sdc, parasitics $parasitics"
puts [format "register clock pins by domain: core %d, fab %d, none %d" \
  [llength [dict get $clock_pins core]] [llength [dict get $clock_pins fab]] [llength [dict get $clock_pins none]]]

# hold endpoints under the margin, the worst path of each; an endpoint can head a path group for each clock
set worst_rows [dict create]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max $margin] {
  set row [classify $end]
  set finish [lindex $row 3]
  if {[lindex $row 1] < $margin && (![dict exists $worst_rows $finish] || [lindex $row 1] < [lindex [dict get $worst_rows $finish] 1])} {
    dict set worst_rows $finish $row
  }
}
set rows [lsort -real -index 1 [dict values $worst_rows]]
puts [format "%d hold endpoints below %.0f ps, the worst at %s ps" [llength $rows] $margin \
  [expr {[llength $rows] ? [format %.1f [lindex $rows 0 1]] : "-"}]]

puts ""
puts [format "%-5s %-30s %-6s %6s %9s %10s %8s %9s" class description corner misses worst_ps tns_ps 0_to_20 worst_ps]
foreach {class description} $classes {
  set misses 0
  set tns 0.0
  set worst ""
  set near 0
  set near_worst ""
  foreach row $rows {
    if {[lindex $row 0] ne $class} {
      continue
    }
    set slack [lindex $row 1]
    if {$slack < 0} {
      incr misses
      set tns [expr {$tns + $slack}]
      if {$worst eq ""} {
        set worst [format %.1f $slack]
      }
    } else {
      incr near
      if {$near_worst eq ""} {
        set near_worst [format %.1f $slack]
      }
    }
  }
  puts [format "%-5s %-30s %-6s %6d %9s %10.1f %8d %9s" $class $description $corner $misses \
    [expr {$worst eq "" ? "-" : $worst}] $tns $near [expr {$near_worst eq "" ? "-" : $near_worst}]]
}

puts ""
puts "worst paths of each class below $margin ps"
puts [format "%-5s %9s  %-17s %-8s %-9s  %s" class slack_ps clocks end domains "startpoint -> endpoint"]
foreach {class description} $classes {
  set shown 0
  foreach row $rows {
    lassign $row row_class slack start finish launch capture kind clocks
    if {$row_class ne $class || $shown == $listed} {
      continue
    }
    incr shown
    puts [format "%-5s %9.1f  %-17s %-8s %-9s  %s -> %s" $class $slack $clocks $kind $launch>$capture $start $finish]
  }
}

# every check between the domains under scan_clk, whatever its slack; paths group by capture clock, so the worst
# scan_clk path into an endpoint is found beside a functional one
puts ""
if {[llength [get_clocks -quiet scan_clk]] == 0} {
  puts "checks between domains: no scan_clk in $sdc"
} else {
  puts "checks between domains under scan_clk, from the worst 10 paths into each input of the other domain in the fanout (reached),"
  puts "so a lower bound where an input's own domain has more and worse paths"
  puts [format "%-6s %-9s %7s %6s %6s %6s %6s %6s %6s %9s %8s %8s" check domains reached D SI SE memory other total worst_ps below_0 below_20]

  # a search from given startpoints can run without end here, because some inputs count from a clock pin that they
  # reach. The ends are found on the graph instead, and their worst few paths are searched for one from the other
  # domain, so an endpoint whose crossing paths all rank below that many of its own is missed.
  set census_paths 10
  set crossings {}
  foreach {from to} {core fab fab core} {
    set inputs {}
    foreach inst [lsort -unique [dict get $register_insts $to]] {
      foreach pin [instance_pins $inst input] {
        if {![sta::is_clock $pin]} {
          lappend inputs $pin
        }
      }
    }
    set starts {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {![$pin is_top_level_port] && [sta::is_clock $pin] && [pin_domain $pin] eq $from} {
        lappend starts $pin
      }
    }
    set outputs {}
    foreach pin $starts {
      lappend outputs {*}[instance_pins [$pin instance] output]
    }
    set reached [dict create]
    foreach pin $inputs {
      dict set reached $pin 1
    }
    set ends {}
    if {[llength $outputs]} {
      foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[dict exists $reached $pin]} {
          lappend ends $pin
        }
      }
    }
    lappend crossings $from $to $starts $ends
  }

  set groups {}
  foreach side {max min} check {setup hold} {
    foreach {from to starts ends} $crossings {
      set counts [dict create D 0 SI 0 SE 0 memory 0 other 0]
      set total 0
      set below {0 0}
      set worst ""
      set found {}
      if {[llength $starts] && [llength $ends]} {
        set found [sta::find_timing_paths -path_delay $side -to $ends -group_path_count 100000000 \
          -endpoint_path_count $census_paths -unique_paths_to_endpoint]
      }
      set seen [dict create]
      foreach end $found {
        lassign [classify $end] class slack start finish launch capture kind clocks
        if {$launch ne $from || $capture ne $to || $clocks ne "scan_clk>scan_clk" || [dict exists $seen $finish]} {
          continue
        }
        dict set seen $finish 1
        incr total
        dict incr counts [expr {[dict exists $counts $kind] ? $kind : "other"}]
        lset below 0 [expr {[lindex $below 0] + ($slack < 0)}]
        lset below 1 [expr {[lindex $below 1] + ($slack < $margin)}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        set register [regsub {\$_.*$} [regsub -all {\[[0-9]+\]} [file dirname $finish] {[*]}] {}]
        set key [list $from>$to $kind $register]
        if {![dict exists $groups $key]} {
          dict set groups $key {0 0 -}
        }
        set group [dict get $groups $key]
        if {$check eq "setup"} {
          lset group 0 [expr {[lindex $group 0] + 1}]
        } else {
          lset group 1 [expr {[lindex $group 1] + 1}]
          if {[lindex $group 2] eq "-" || $slack < [lindex $group 2]} {
            lset group 2 [format %.1f $slack]
          }
        }
        dict set groups $key $group
      }
      puts [format "%-6s %-9s %7d %6d %6d %6d %6d %6d %6d %9s %8d %8d" $check $from>$to [llength $ends] {*}[dict values $counts] $total \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] {*}$below]
    }
  }
  if {[dict size $groups]} {
    puts "endpoint registers of those checks, bit indices folded"
    puts [format "%-9s %-7s %6s %6s %9s  %s" domains end setup hold hold_ps register]
    dict for {key group} $groups {
      puts [format "%-9s %-7s %6d %6d %9s  %s" {*}[lrange $key 0 1] {*}$group [lindex $key 2]]
    }
  }
}

puts "hold classes: done ($corner, $sdc)"
