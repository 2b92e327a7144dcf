set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M6

proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# register and memory clock pins below a net, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc new_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 4 * $row))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row))}]
  $buffer setLocation [expr {int($x / $site) * $site}] [expr {int($y / $row) * $row}]
  $buffer setPlacementStatus PLACED
  return $output
}

global_connect
if {[info exists ::env(CCP_TREE_SNAPSHOT)]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_hung.odb
  if {$::env(CCP_TREE_SNAPSHOT) eq "stop"} {
    exit 0
  }
}

# constraints with the built tree
# the port budgets now count from the registers' mean arrival, so the SDC is read again before balancing and repair.
set ::clock_tree_built 1
source $::env(CCP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches to balance, each with the pin where delay is added
# the branches are the gates and the free-running taps, each in its own domain.
proc top_heads {} {
  set block [ord::get_db_block]
  set heads [dict create]
  foreach region $::gate_names {
    dict set heads $region [[$block findInst u_clock_ctrl.u_gate_$region/u_icg] findITerm CLK]
  }
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_trunk_[a-z]+_free$} [$inst getName]]} {
      dict set heads [$inst getName] [$inst findITerm A]
    }
  }
  return $heads
}

proc head_domain {name} {
  return [expr {$name in {fab clkbuf_trunk_fab_free} ? "fab_clk" : "core_clk"}]
}

proc head_output {head} {
  set inst [$head getInst]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  return [$output getNet]
}

proc arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 941 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# the late arrival of each branch at the slow corner, in the libraries' ps: the arrival that the share
# CCP_BALANCE_QUANTILE of the branch's sinks reach. Balanced on their means, the branches of run R10 left their late
# registers 8 to 27 ps after the mean of their region, and the latest register sets the insertion delay.
proc branch_late {heads} {
  set late [dict create]
  dict for {name head} $heads {
    set values {}
    foreach sink [tree_sinks [head_output $head]] {
      lappend values [arrival $sink]
    }
    set values [lsort -real $values]
    set index [expr {min([llength $values] - 1, int(floor($::env(CCP_BALANCE_QUANTILE) * [llength $values])))}]
    dict set late $name [lindex $values $index]
  }
  return $late
}

# delay buffers ahead of a head pin
# a pass adds six tenths of the whole buffers that fit the deficit, so the branches approach the target from below
set ::delay_buffers 0
proc delay_count {deficit step} {
  set count [expr {int(abs($deficit) / $step)}]
  return [expr {$count > 1 ? int(ceil($count * 0.6)) : $count}]
}

proc add_delay {head} {
  set net [$head getNet]
  $head disconnect
  lassign [point_of $head] x y
  set output [new_buffer clkbuf_delay_$::delay_buffers $::env(CCP_DELAY_BUFFER) $net $x $y]
  $head connect $output
  incr ::delay_buffers
}

# spokes
# below each gate a far top arrives up to 60 ps after a near one, so the spokes of each gate are first brought to
# the latest of them, with delay buffers ahead of each early spoke.
set delay_step [expr {$::env(CCP_DELAY_STEP)}]
set_case_analysis 0 [get_ports scan_mode]
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  foreach region $::gate_names {
    set spokes [dict create]
    foreach inst [$block getInsts] {
      if {[regexp "^clkbuf_tree_${region}_spoke\[0-9\]+\$" [$inst getName]]} {
        dict set spokes [$inst getName] [$inst findITerm A]
      }
    }
    set late [branch_late $spokes]
    set latest [tcl::mathfunc::max {*}[dict values $late]]
    dict for {name arrival} $late {
      set count [delay_count [expr {$latest - $arrival}] $delay_step]
      if {$count} {
        puts [format "spoke pass %d: %-28s late %.1f ps, %.1f ps before the latest, %d delay buffers" $pass $name \
          $arrival [expr {$latest - $arrival}] $count]
      }
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        add_delay [dict get $spokes $name]
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# balancing
# the tree builder balances nothing across the nets it is given, and the trees below the gates are not alike, so each
# branch gets delay buffers ahead of it until its late arrival is within one delay step (CCP_DELAY_STEP) of the latest
# branch of its domain. The domains are balanced apart, because no timed path crosses between them in a signed-off mode.
# scan_mode is held low meanwhile, so that only the functional clocks arrive.
for {set pass 1} {$pass <= 6} {incr pass} {
  set changed 0
  set heads [top_heads]
  set late [branch_late $heads]
  set targets [dict create]
  dict for {name arrival} $late {
    set domain [head_domain $name]
    if {![dict exists $targets $domain] || $arrival > [dict get $targets $domain]} {
      dict set targets $domain $arrival
    }
  }
  dict for {name arrival} $late {
    set count [delay_count [expr {[dict get $targets [head_domain $name]] - $arrival}] $delay_step]
    puts [format "balance pass %d: %-24s late %.1f ps, %d delay buffers" $pass $name $arrival $count]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      add_delay [dict get $heads $name]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# scan_clk to both root muxes
# its wire to the fab_clk mux is much longer than to the core_clk mux, so the nearer mux input gets delay buffers until
# both arrive together.
set_case_analysis 1 [get_ports scan_mode]
set core_scan [[$block findInst u_clock_ctrl.u_mux_core/u_mux] findITerm B1]
set fab_scan [[$block findInst u_clock_ctrl.u_mux_fab/u_mux] findITerm B1]
for {set pass 1} {$pass <= 5} {incr pass} {
  set deficit [expr {[arrival $fab_scan] - [arrival $core_scan]}]
  set count [delay_count $deficit $delay_step]
  puts [format "scan balance pass %d: fab mux %.1f ps after the core mux, %d delay buffers" $pass $deficit $count]
  if {$count == 0} {
    break
  }
  set head [expr {$deficit > 0 ? $core_scan : $fab_scan}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    add_delay $head
  }
  detailed_placement
  estimate_parasitics -placement
}

# slack in ps at each corner
proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "%s %s: %s wns %.1f tns %.1f" $title $corner $check $worst $total]
    }
  }
}

unset_case_analysis [get_ports scan_mode]
report_corners "before repair"
report_clock_skew -setup

# the tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
if {[info exists ::env(CCP_TREE_ONLY)]} {
  exit 0
}

# timing repair
# the platform bars the LVT delay cells with every other fractional drive, and hold repair then strings two or three
# BUFx2 where one delay cell serves
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# setup first, then hold with a setup margin
# in run R2 a hold buffer that this repair put on a filter tag's address took that path from +131 ps to -59.5 ps of
# setup after routing, so hold buffers now stay off paths with less than the margin of setup slack.
repair_timing -setup -setup_margin $::env(CCP_SETUP_MARGIN) -verbose
source flow/scan_hold.tcl
repair_hold $::env(CCP_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "after repair"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
