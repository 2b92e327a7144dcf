# Per-region trunk report at one corner: clock arrival at each regional gate and at the flops and SRAM clock pins
# behind it, with insertion delay and skew by region and by domain. Arrivals are the late rise arrivals of the
# functional mode, derates included.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/ccp_func.sdc"}]
set platform /opt/orfs/flow/platforms/asap7
set regions {core_clk {mesh engine sf lc bridge free} fab_clk {fab free}}

proc stop {reason} {
  puts "trunk report: FAIL ($reason)"
  exit 1
}

if {$corner ni {slow typical fast}} {
  stop "unknown corner $corner"
}

# limits in ps, the specification's unless the selftest sets its own
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_LIMIT)] ? $::env(CHECK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 80.0}]
foreach {name limit} [list insertion $insertion_limit skew $skew_limit] {
  if {![string is double -strict $limit] || $limit <= 0} {
    stop "$name limit '$limit' is not a positive number of ps"
  }
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {[catch {read_db $database} message]} {
  stop "cannot read the database '$database': $message"
}
set block [ord::get_db_block]

# liberty of the corner, for the flavours and macros in use
set libraries {}
set process [dict get {slow SS typical TT fast FF} $corner]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set libraries $platform/lib/NLDM/[$master getName].lib 1
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
    set flavour [dict get {L LVT SL SLVT R RVT} $suffix]
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
        OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      dict set libraries $platform/lib/NLDM/asap7sc7p5t_$name 1
    }
  }
}
foreach library [dict keys $libraries] {
  if {[catch {read_liberty $library} message]} {
    stop "cannot read $library: $message"
  }
}

# clock network from the ports, through the root muxes, gates and repeaters
source [file join [file dirname [info script]] clock_network.tcl]
clock_network $block [dict keys $regions]
if {[llength $sinks] == 0} {
  stop "no clock pin reached from core_clk or fab_clk"
}

# parasitics and constraints
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # the timer takes extracted parasitics only through a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routing"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)]} {
  # a tree judged before detailed routing, on the flow's global routing rules
  source $platform/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7
  # flow/pre_grt.tcl reads the clock layers from the environment that the flow's make sets, so a session of its own
  # takes them from the flow's configuration
  if {![info exists ::env(CCP_CLOCK_LAYERS)]} {
    set config [open flow/config.mk]
    set found [regexp -line {^export CCP_CLOCK_LAYERS = (\S+)} [read $config] -> ::env(CCP_CLOCK_LAYERS)]
    close $config
    if {!$found} {
      stop "no CCP_CLOCK_LAYERS in flow/config.mk"
    }
  }
  source flow/pre_grt.tcl
  if {[catch {global_route -congestion_iterations 30} message]} {
    stop "global routing failed: $message"
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set built [expr {$repeaters > 0}]
if {$built} {
  set clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
if {$built} {
  set_propagated_clock [all_clocks]
}

proc arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  # the arrival property follows the network even for an ideal clock, whose latency is zero in every path
  if {!$::built} {
    return 0.0
  }
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] ? $value : ""}]
}

proc figures {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# the clock path of a domain's latest pin: each instance from the port on with its input and output arrival, and the
# half-perimeter of the net that it drives in um
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
proc clock_path {clock latest} {
  foreach sink $::sinks {
    lassign $sink sink_clock region iterm
    set value [arrival $iterm]
    if {$sink_clock ne $clock || $value eq "" || $value != $latest} {
      continue
    }
    puts [format "%s: path of the latest pin %s/%s" $clock [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    puts [format "  %-40s %-22s %8s %8s %8s" instance cell in out net_hp_um]
    foreach stage [clock_path_stages $iterm] {
      lassign $stage inst input output
      set times {}
      foreach pin [list $input $output] {
        set time [expr {$pin eq "" ? "" : [arrival $pin]}]
        lappend times [expr {$time eq "" ? "-" : [format %.1f $time]}]
      }
      puts [format "  %-40s %-22s %8s %8s %8.1f" [$inst getName] [[$inst getMaster] getName] {*}$times \
        [half_perimeter [$output getNet]]]
    }
    return
  }
}

puts "trunk report for $database, corner $corner, $sdc, parasitics $parasitics"
puts [expr {$built ? "clock tree built, $repeaters repeaters on the clock nets, clocks propagated" \
  : "clock tree not built, no repeater below the root muxes, so the clocks are ideal and every figure below is zero"}]
puts [format "%-9s %-8s %8s %8s %6s %6s %8s %8s %8s %8s" clock region gate_in gate_out flops srams min mean max skew]

set failures {}
set unknown 0
foreach clock [dict keys $regions] {
  set domain {}
  set clock_regions [dict get $regions $clock]
  if {[dict exists $gates $clock]} {
    foreach region [dict keys [dict get $gates $clock]] {
      if {$region ni $clock_regions} {
        lappend clock_regions $region
      }
    }
  }
  foreach region $clock_regions {
    set values {}
    set counts {0 0}
    foreach sink $sinks {
      lassign $sink sink_clock sink_region iterm macro
      if {$sink_clock ne $clock || $sink_region ne $region} {
        continue
      }
      set value [arrival $iterm]
      if {$value eq ""} {
        incr unknown
        continue
      }
      lappend values $value
      lset counts $macro [expr {[lindex $counts $macro] + 1}]
    }
    if {$region eq "free"} {
      lassign {- -} gate_in gate_out
    } elseif {[dict exists $gates $clock $region]} {
      set gate [dict get $gates $clock $region]
      set gate_in [arrival [$gate findITerm CLK]]
      set gate_out [arrival [$gate findITerm GCLK]]
      if {$gate_in eq "" || $gate_out eq ""} {
        incr unknown
      }
      lassign [list [format %.1f $gate_in] [format %.1f $gate_out]] gate_in gate_out
    } else {
      lappend failures "no $region gate on $clock"
      puts [format "%-9s %-8s gate not found" $clock $region]
      continue
    }
    if {[llength $values] == 0} {
      puts [format "%-9s %-8s %8s %8s %6d %6d %8s %8s %8s %8s" $clock $region $gate_in $gate_out 0 0 - - - -]
      if {$region ne "free"} {
        lappend failures "nothing behind the $region gate"
      }
      continue
    }
    lassign [figures $values] low mean high skew
    puts [format "%-9s %-8s %8s %8s %6d %6d %8.1f %8.1f %8.1f %8.1f" $clock $region $gate_in $gate_out {*}$counts $low $mean $high $skew]
    lappend domain {*}$values
  }
  if {[llength $domain] == 0} {
    lappend failures "no sink on $clock"
    continue
  }
  lassign [figures $domain] low mean high skew
  puts [format "%-9s %-8s %8s %8s %13d %8.1f %8.1f %8.1f %8.1f" $clock domain - - [llength $domain] $low $mean $high $skew]
  puts [format "%s: insertion %.1f ps (limit %g), skew %.1f ps (limit %g), SRAM clock pins included" $clock $high $insertion_limit $skew $skew_limit]
  clock_path $clock $high
  if {$high > $insertion_limit} {
    lappend failures "$clock insertion"
  }
  if {$skew > $skew_limit} {
    lappend failures "$clock skew"
  }
}

if {$unknown} {
  lappend failures "$unknown pins without an arrival"
}
if {!$built} {
  lappend failures "clock tree not built"
}
if {[llength $failures]} {
  stop [join $failures ", "]
}
puts "trunk report: PASS"
