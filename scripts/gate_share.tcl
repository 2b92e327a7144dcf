# Share of flops behind the regional gates. Each flop clock is traced back through buffers and inverters to a
# gate output, or through the root mux to a clock port.
set target 90.0
set regions {mesh engine sf lc bridge fab}
set clocks {core_clk fab_clk}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {[catch {read_db $database} message]} {
  puts "gate share: FAIL (cannot read the database '$database': $message)"
  exit 1
}
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# {gate INSTANCE}, {port NAME} or {other TEXT} for the source of a clock net
proc source {net} {
  global memo
  set start $net
  if {[info exists memo($start)]} {
    return $memo($start)
  }
  while {1} {
    if {$net eq "NULL"} {
      set result {other "an unconnected clock pin"}
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set result [list port [[lindex $bterms 0] getName]]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set result [list other "undriven net [$net getName]"]
      break
    }
    if {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      continue
    }
    if {[is_gate $driver]} {
      set result [list gate $driver]
      break
    }

    # a root mux: the one functional clock among the ports behind its inputs
    set ports {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [source [$iterm getNet]] kind name
        if {$kind eq "port" && $name in $::clocks} {
          lappend ports $name
        }
      }
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] == 1} {
      set result [list port [lindex $ports 0]]
    } else {
      set result [list other "[[$driver getMaster] getName] [$driver getName]"]
    }
    break
  }
  set memo($start) $result
  return $result
}

# gates by region
set gates [dict create]
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [regexp {u_gate_([a-z]+)} [$inst getName] -> region] && $region in $regions} {
    dict lappend gates $region $inst
  }
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [is_gate $inst]} {
    continue
  }
  set pin [clock_pin $inst]
  if {$pin eq "NULL"} {
    continue
  }
  incr total
  lassign [source [$pin getNet]] kind name
  if {$kind eq "gate"} {
    dict incr counts [list gate $name]
  } elseif {$kind eq "port"} {
    dict incr counts [list free $name]
  } else {
    dict incr counts [list other $name]
  }
}

set failures 0
set gated 0
foreach region $regions {
  set found [expr {[dict exists $gates $region] ? [dict get $gates $region] : {}}]
  if {[llength $found] != 1} {
    puts [format "%-8s %d gates found, 1 expected" $region [llength $found]]
    incr failures
    continue
  }
  set gate [lindex $found 0]
  set count [expr {[dict exists $counts [list gate $gate]] ? [dict get $counts [list gate $gate]] : 0}]
  lassign [source [[$gate findITerm CLK] getNet]] kind clock
  puts [format "%-8s %-9s %6d flops behind %s" $region [expr {$kind eq "port" ? $clock : "unknown"}] $count [$gate getName]]
  incr gated $count
  dict unset counts [list gate $gate]
}
dict for {key count} $counts {
  lassign $key kind name
  if {$kind eq "gate"} {
    puts [format "%-8s %-9s %6d flops behind %s, not a regional gate" other "" $count [$name getName]]
  } elseif {$kind eq "free"} {
    puts [format "%-8s %-9s %6d flops" free $name $count]
  } else {
    puts [format "%-8s %-9s %6d flops clocked from %s" other "" $count $name]
  }
}

set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
if {$total == 0 || $failures || $share < $target} {
  puts [format "gate share: FAIL (%d of %d flops behind the regional gates, %.1f%%, target at least %.0f%%)" $gated $total $share $target]
  exit 1
}
puts [format "gate share: PASS (%d of %d flops behind the regional gates, %.1f%%, target at least %.0f%%)" $gated $total $share $target]
