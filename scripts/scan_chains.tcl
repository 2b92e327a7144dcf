# Writes the chains of a stitched database in scan order, and the netlist of its scan cone. Each chain is traced
# from scan_in through SI and the flop output, across buffers and inverters, to the AND with scan_mode that drives
# its scan_out. Every line of the chain file carries the inversions counted from scan_in up to that point.
if {[catch {read_db $::env(SCAN_ODB)} message]} {
  puts "FAIL database: cannot read $::env(SCAN_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

proc inversion {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  } elseif {[regexp {^INV} $name]} {
    return 1
  }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads of a net through buffers and inverters, each with its inversion count
proc loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set step [inversion [$iterm getInst]]
      if {$step >= 0} {
        lappend pending [list [output_net [$iterm getInst]] [expr {$parity + $step}]]
      } else {
        lappend found [list $iterm $parity]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm $parity]
    }
  }
  return $found
}

# the net that a run of buffers starts from
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [inversion [$iterm getInst]] == 0} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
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

proc flop_output {flop} {
  foreach pin {QN Q} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  return [list NULL 0]
}

set scan_mode [[$block findBTerm scan_mode] getNet]
set file [open $out/chains.txt w]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $file "broken $chain scan_in\[$chain\] is not connected"
    continue
  }
  puts $file "chain $chain"
  set net [$bterm getNet]
  set parity 0
  set seen [dict create]
  while {1} {
    set next {}
    set ending {}
    foreach load [loads $net] {
      lassign $load term step
      if {[string match *dbITerm $term] && [[$term getMTerm] getName] eq "SI"} {
        lappend next [list [$term getInst] $step]
      } elseif {[string match *dbITerm $term] && [string match AND2* [[[$term getInst] getMaster] getName]]} {
        set gate [$term getInst]
        set other {}
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && $iterm ne $term} {
            lappend other [source_net [$iterm getNet]]
          }
        }
        foreach gated [loads [output_net $gate]] {
          lassign $gated port gated_step
          if {[string match *dbBTerm $port] && [$port getName] eq "scan_out\[$chain\]" && $other eq [list $scan_mode]} {
            lappend ending [expr {$parity + $step + $gated_step}]
          }
        }
      }
    }
    if {[llength $next] == 1 && ![dict exists $seen [lindex $next 0 0]]} {
      lassign [lindex $next 0] flop step
      dict set seen $flop 1
      lassign [flop_output $flop] net inverting
      set parity [expr {$parity + $step + $inverting}]
      puts $file "flop $parity [$flop getName]"
      incr stitched
    } elseif {[llength $next] == 0 && [llength $ending] == 1} {
      puts $file "end [lindex $ending 0]"
      break
    } else {
      puts $file "broken $chain after [dict size $seen] flops: [llength $next] SI loads, [llength $ending] gated scan_out"
      break
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
puts $file "scan_flops $scan_flops stitched $stitched"

# scan cone
# Only the cells that drive a clock, SE or SI pin, or scan_out, are kept. D and gate enable pins are left undriven,
# so a flop or gate that does not see scan_en high goes to X in the simulation.
proc followed {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI})}]
}
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[followed $iterm]} {
      lappend pending [$iterm getNet]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend pending [$bterm getNet]
  }
}
set keep [dict create]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $keep $inst]} {
      continue
    }
    dict set keep $inst 1
    set whole [expr {![[$inst getMaster] isSequential] || ([$inst findITerm SI] eq "NULL" && [$inst findITerm GCLK] eq "NULL")}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ($whole || [followed $input])} {
        lappend pending [$input getNet]
      }
    }
  }
}
set cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {![dict exists $keep $inst]} {
    odb::dbInst_destroy $inst
  }
}
puts $file "cone [dict size $keep] of $cells"
close $file
write_verilog $out/netlist.v
