# clock guides on M6 and M7
# The global router takes the clock layer range (CCP_CLOCK_LAYERS) as a preference: on run R10's global-route database,
# 19 clock nets above the leaves had 67 runs of 3 um or more on M2 to M5 (644 um in all), among them the engine's
# eleventh spoke, which was routed 175 um with 133 um on M2 to M4 and took 68 ps of wire where a spoke of the same span
# on M6 and M7 took 25; the 100 leaves below it set the insertion delay of core_clk (410.4 ps).
# Here every guide of such a net that runs at least CCP_CLOCK_GUIDE_MIN_UM on M2 to M5 is moved to M6 (horizontal) or
# M7 (vertical), widened by CCP_CLOCK_GUIDE_SLACK_UM on each side so that the detailed router can step round a strap,
# with a stack of guides from M2 to M7 at each end, where the run meets the pin access and the other runs of the net.
# Sourced at the end of the global route step, so the detailed route reads these guides from the database.

proc clock_guide_lift {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set min_length [expr {round($::env(CCP_CLOCK_GUIDE_MIN_UM) * $dbu)}]
  set slack [expr {round($::env(CCP_CLOCK_GUIDE_SLACK_UM) * $dbu)}]
  lassign [split $::env(CCP_CLOCK_LAYERS) -] low_name high_name
  set horizontal [$tech findLayer $low_name]
  set vertical [$tech findLayer $high_name]
  if {$horizontal eq "NULL" || $vertical eq "NULL"} {
    utl::error FLW 960 "clock guides: no layers in '$::env(CCP_CLOCK_LAYERS)'"
  }
  if {[$horizontal getDirection] ne "HORIZONTAL" || [$vertical getDirection] ne "VERTICAL"} {
    utl::error FLW 961 "clock guides: $low_name must run horizontally and $high_name vertically"
  }
  set low_level [$horizontal getRoutingLevel]
  set stack {}
  foreach level {2 3 4 5 6 7} {
    lappend stack [$tech findRoutingLayer $level]
  }
  set die [$block getDieArea]

  set nets 0
  set moved 0
  set moved_length 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # nets above the leaves drive no register or memory clock pin
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      continue
    }
    set runs {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] >= $low_level || [$guide getViaLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) >= $min_length} {
        lappend runs $guide
      }
    }
    if {![llength $runs]} {
      continue
    }
    incr nets
    foreach guide $runs {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set across [expr {min([$box dx], [$box dy])}]
      incr moved_length [expr {max([$box dx], [$box dy])}]
      if {[$box dx] >= [$box dy]} {
        set layer $horizontal
        set ends [list [list $x0 $y0 [expr {$x0 + $across}] $y1] [list [expr {$x1 - $across}] $y0 $x1 $y1]]
        set wide [list $x0 [expr {$y0 - $slack}] $x1 [expr {$y1 + $slack}]]
      } else {
        set layer $vertical
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $across}]] [list $x0 [expr {$y1 - $across}] $x1 $y1]]
        set wide [list [expr {$x0 - $slack}] $y0 [expr {$x1 + $slack}] $y1]
      }
      odb::dbGuide_destroy $guide
      clock_guide_create $net $layer $layer [clip $wide $die]
      foreach end $ends {
        set end [list [expr {[lindex $end 0] - $slack}] [expr {[lindex $end 1] - $slack}] \
          [expr {[lindex $end 2] + $slack}] [expr {[lindex $end 3] + $slack}]]
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
          clock_guide_create $net $lower $upper [clip $end $die]
        }
        clock_guide_create $net $vertical $vertical [clip $end $die]
      }
      incr moved
    }
  }
  puts [format "clock guides: %d runs of %d clock nets above the leaves moved to %s and %s, %.1f um" $moved $nets \
    $low_name $high_name [expr {double($moved_length) / $dbu}]]
}

proc clip {box die} {
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
    [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
}

proc clock_guide_create {net layer via_layer box} {
  set rect [odb::Rect]
  $rect init {*}$box
  if {[odb::dbGuide_create $net $layer $via_layer $rect 0] eq "NULL"} {
    utl::error FLW 962 "clock guides: no guide created for [$net getName] on [$layer getName]"
  }
}

clock_guide_lift
