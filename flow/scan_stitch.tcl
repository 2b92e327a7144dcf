# scan chains
# six chains on core_clk and two on fab_clk, each a run of neighbouring flops in a serpentine over the die,
# with scan_out gated by scan_mode. No chain crosses a domain, and no chain ends on a synchronizer flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set domains {core_clk 6 fab_clk 2}

# synchronizer instances, from the module hierarchy of the synthesized netlist
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set lines [split [read $netlist] "\n"]
close $netlist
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

# ORFS sources hooks inside a procedure, so what the procedures below share is global
global sync_paths clock_memo
set sync_paths {}
set pending [list [list $::env(DESIGN_NAME) ""]]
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
puts "scan stitch: [llength $sync_paths] synchronizer instances"

proc is_sync {name} {
  foreach path $::sync_paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# each flop's clock is traced back to its port, through clock gates (CLK pin only) and through the root muxes.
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
      set inputs [lsearch -all -inline -not [$inst getITerms] $iterm]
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

# scan flops by domain
set flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  set domain [lsearch -all -inline $ports *_clk]
  set domain [lsearch -all -inline -not $domain scan_clk]
  if {[llength $domain] != 1} {
    utl::error FLW 930 "scan stitch: [$inst getName] is clocked from {$ports}"
  }
  lassign [$inst getLocation] x y
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set group [expr {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL" ? [[$driver getInst] getName] : "free"}]
  dict lappend flops $domain [list $inst $x $y $group]
}

# serpentine order, 10 um bands, one clock gate's flops after another
# a chain that hops between the trees of two gates sees their skew at every hop, which made most of the hold misses
# on scan inputs in the tree trials, so the flops of each gate are stitched together.
proc serpentine {entries} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y group
    set row [expr {$y / $band}]
    lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode [port_net scan_mode]
set chain 0
dict for {domain count} $domains {
  set ordered [serpentine [dict get $flops $domain]]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # a synchronizer flop must never be last, so the last other flop moves to the end
    if {[is_sync [[lindex $members end] getName]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_sync [[lindex $members $index] getName]]} {
          break
        }
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set previous [$output getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $gated
    $scan_out connect $gated

    puts "scan stitch: chain $chain on $domain, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
}

# the ties left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
