# The clock network from the clock ports, as the trunk report (scripts/trunk_report.tcl) and the clock trim
# (flow/clock_trim.tcl) read it: through the root muxes, the regional gates and the repeaters to the clock pins of
# registers and memories.
# clock_network block clocks sets
# - ::sinks, a list of {clock region iterm macro} for each clock pin, where region is the gate's region (mesh, engine,
#   sf, lc, bridge, fab) or free, and macro is 1 for a memory;
# - ::gates, a dict of clock to region to the gate's instance;
# - ::parent, a dict of each net to the instance that drives it on the way from the port and that instance's input pin;
# - ::repeaters, the count of repeaters from the root muxes on, so that a port buffer alone is not taken for a tree.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_network {block clocks} {
  set ::sinks {}
  set ::parent [dict create]
  set ::gates [dict create]
  set ::repeaters 0
  foreach clock $clocks {
    set pending [list [list [[$block findBTerm $clock] getNet] free 0]]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net region rooted
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gclk [$inst findITerm GCLK]
        if {$gclk ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {![regexp {u_gate_([a-z]+)} [$inst getName] -> gate_region]} {
            set gate_region "[$inst getName]"
          }
          dict set ::gates $clock $gate_region $inst
          lappend pending [list [clock_output $gclk $inst $iterm] $gate_region 1]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend ::sinks [list $clock $region $iterm [$master isBlock]]
        } elseif {![$master isSequential]} {
          set repeater [is_repeater $inst]
          if {$repeater && $rooted} {
            incr ::repeaters
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [list [clock_output $output $inst $iterm] $region [expr {$rooted || !$repeater}]]
            }
          }
        }
      }
    }
  }
}

# the net of an output pin on the network, which keeps the instance and the input pin that it was reached through
proc clock_output {output inst input} {
  set net [$output getNet]
  if {$net ne "NULL" && ![dict exists $::parent $net]} {
    dict set ::parent $net [list $inst $input]
  }
  return $net
}

# the instances on the clock path of a pin, each with its input pin and its output pin, from the port to the pin
proc clock_path_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {[dict exists $::parent $net]} {
    lassign [dict get $::parent $net] inst input
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate getNet] eq $net} {
        set output $candidate
      }
    }
    set stages [linsert $stages 0 [list $inst $input $output]]
    set net [$input getNet]
  }
  return $stages
}
