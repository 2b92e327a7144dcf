set gates {mesh engine sf lc bridge fab}
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set platform /opt/orfs/flow/platforms/asap7

proc stop {reason} {
  puts "enable slack: FAIL ($reason)"
  exit 1
}

if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
  stop "unknown corner $corner"
}
set sdc constraints/ccp_$mode.sdc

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

# a clock tree is built when a repeater drives the clock pin of some register
set built 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        set built 1
        break
      }
    }
  }
  if {$built} {
    break
  }
}

# parasitics
# shared with the other timing checks: extracted, read from SPEF or estimated, and load_parasitics to read them again
source [file join [file dirname [info script]] timing_parasitics.tcl]

# constraints from the project's root
if {$built} {
  set clock_tree_built 1
}
if {[catch {source $sdc} message]} {
  stop "cannot read $sdc: $message"
}
if {$built} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

load_parasitics
if {$extracted ne ""} {
  file delete $extracted
}

puts "enable slack for $database, mode $mode ($sdc), corner $corner, parasitics $parasitics"
puts [expr {$built ? "clock tree built, clocks propagated" : "no clock tree, clocks ideal"}]
puts [format "%-7s %-6s %-6s %9s %9s  %s" gate mode corner setup_ps hold_ps launched_by]

# worst path of each kind into the pin, slack in ps
proc worst {pin side} {
  set found {}
  foreach end [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

set failures {}
foreach gate $gates {
  set pin [get_pins -quiet u_clock_ctrl.u_gate_$gate/u_icg/ENA]
  if {[llength $pin] != 1} {
    puts [format "%-7s %-6s %-6s %9s %9s  %s" $gate $mode $corner - - "no enable pin"]
    lappend failures "$gate has no enable pin"
    continue
  }
  set row {}
  set launches {}
  foreach side {max min} check {setup hold} {
    set found [worst $pin $side]
    # an enable without a check is as wrong as one that misses
    if {$found eq ""} {
      lappend row "-"
      lappend failures "$gate $check not found"
      continue
    }
    lassign $found slack start
    lappend row [format %.1f $slack]
    if {$start ni $launches} {
      lappend launches $start
    }
    if {$slack < 0} {
      lappend failures "$gate $check [format %.1f $slack] ps"
    }
  }
  puts [format "%-7s %-6s %-6s %9s %9s  %s" $gate $mode $corner {*}$row [join $launches ", "]]
}

if {!$built} {
  puts "note: the clocks are ideal, so the gates' early clock is not part of these figures"
}
if {[llength $failures]} {
  stop "$mode $corner: [join $failures {, }]"
}
puts "enable slack: PASS ($mode $corner)"
