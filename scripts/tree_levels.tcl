# clock arrival at each level of the trees below the gates, slow corner, functional clocks
# run through the flow's own loader (make tree-levels), on placement or, with TREE_GLOBAL_ROUTE set, global-routing
# parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_ODB) $::env(TREE_SDC)
if {[info exists ::env(TREE_GLOBAL_ROUTE)]} {
  source flow/pre_grt.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set block [ord::get_db_block]

proc arrival {inst pin} {
  set value [get_property [get_pins $inst/$pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 950 "tree levels: no arrival at $inst/$pin"
  }
  return $value
}

proc spread {values} {
  if {![llength $values]} {
    return "     -      -      -"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%6.1f %6.1f %6.1f (%d)" [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

puts "tree levels: min, mean and max arrival in ps, with the count"
foreach region {mesh engine sf lc bridge fab} {
  set gate u_clock_ctrl.u_gate_$region/u_icg
  puts [format "%-7s gate CLK %6.1f GCLK %6.1f" $region [arrival $gate CLK] [arrival $gate GCLK]]
  set sinks {}
  foreach level {root spoke top middle leaf} {
    set inputs {}
    set outputs {}
    foreach inst [$block getInsts] {
      if {![regexp "^clkbuf_tree_${region}_${level}\[0-9\]*\$" [$inst getName]]} {
        continue
      }
      lappend inputs [arrival [$inst getName] A]
      lappend outputs [arrival [$inst getName] Y]
      if {$level ne "leaf"} {
        continue
      }
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
    puts [format "  %-7s in %s  out %s" $level [spread $inputs] [spread $outputs]]
  }
  puts [format "  sinks      %s" [spread $sinks]]
}
