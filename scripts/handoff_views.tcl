set view $::env(HANDOFF_VIEW)
set database $::env(HANDOFF_ODB)
set platform $::env(HANDOFF_PLATFORM)

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# liberty of one corner, for the flavours and macros in use
# The sequential libraries are the copies with the clock gates' arcs mended (flow/handoff.mk).
proc read_corner_libraries {corner} {
  set libraries {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set libraries $::platform/lib/NLDM/[$master getName].lib 1
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
      set flavour [dict get {L LVT SL SLVT R RVT} $suffix]
      foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
          OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        dict set libraries $::platform/lib/NLDM/asap7sc7p5t_$name 1
      }
      dict set libraries $::env(HANDOFF_LIBRARIES)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib 1
    }
  }
  source $::platform/liberty_suppressions.tcl
  foreach library [dict keys $libraries] {
    read_liberty $library
  }

  # every cell with a signal pin must be timed
  set missing {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || [dict exists $missing [$master getName]]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      dict set missing [$master getName] 1
    }
  }
  if {[dict size $missing]} {
    error "no $corner liberty for [join [dict keys $missing] {, }]"
  }
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# The layout is flat and some net names hold a slash, so the SPEF files declare | as their divider. The timer must
# split names with the file's own divider, or those nets go unannotated.
proc read_corner_parasitics {spef} {
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # only drivers without a load (unread inputs, spare tie outputs, the tree's dummy loads) may stay unannotated
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name] && [loaded $name]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics in $spef, such as [lrange $unannotated 0 4]"
  }
}

# whether the net that a port or an instance pin drives has a load; an unknown name counts as loaded
proc loaded {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
      return 1
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# the keep-out on the south edge, in microns
proc keepout {} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == 0} {
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
    }
  }
  error "no keep-out blockage on the south edge"
}

# {pins {NAME {direction D use U shapes {{LAYER x0 y0 x1 y1} ...}}} obstructions {{LAYER x0 y0 x1 y1} ...} size {W H}}
proc read_abstract {path} {
  set input [open $path]
  set pins {}
  set obstructions {}
  set size {}
  set section ""
  set layer ""
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      set section pin
      dict set pins $pin {direction "" use "" shapes {}}
    } elseif {$section eq "pin" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
      dict set pins $pin use $use
    } elseif {[regexp {^OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && $line eq "END"} {
      set section ""
    } elseif {$section ne "" && [regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set shape [list $layer $x0 $y0 $x1 $y1]
      if {$section eq "pin"} {
        dict with pins $pin {
          lappend shapes $shape
        }
      } else {
        lappend obstructions $shape
      }
    }
  }
  close $input
  return [dict create pins $pins obstructions $obstructions size $size]
}

# the part of a box that a list of rectangles leaves open
proc uncovered {box rects} {
  set open [list $box]
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    set left {}
    foreach piece $open {
      lassign $piece x0 y0 x1 y1
      if {$rx0 >= $x1 || $rx1 <= $x0 || $ry0 >= $y1 || $ry1 <= $y0} {
        lappend left $piece
        continue
      }
      foreach part [list [list $x0 $y0 $rx0 $y1] [list $rx1 $y0 $x1 $y1] \
          [list [expr {max($x0, $rx0)}] $y0 [expr {min($x1, $rx1)}] $ry0] \
          [list [expr {max($x0, $rx0)}] $ry1 [expr {min($x1, $rx1)}] $y1]] {
        lassign $part px0 py0 px1 py1
        if {$px1 - $px0 > 1e-6 && $py1 - $py0 > 1e-6} {
          lappend left $part
        }
      }
    }
    set open $left
  }
  return $open
}

# M7 straps of a supply net in the database, as {x0 y0 x1 y1} in microns
proc supply_straps {name} {
  set straps {}
  foreach swire [[$::block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        lappend straps [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {double($value) / $::dbu}}]
      }
    }
  }
  return $straps
}

# Every finding is printed on its own line, and any finding fails the abstract.
proc check_abstract {path} {
  set abstract [read_abstract $path]
  set findings {}
  set die [$::block getDieArea]
  set width [expr {double([$die dx]) / $::dbu}]
  set height [expr {double([$die dy]) / $::dbu}]
  lassign [dict get $abstract size] lef_width lef_height
  if {$lef_width eq "" || abs($lef_width - $width) > 1e-3 || abs($lef_height - $height) > 1e-3} {
    lappend findings "size '$lef_width $lef_height' is not the die, $width by $height"
  }

  # ports
  set pins [dict get $abstract pins]
  set ports {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    dict set ports $name 1
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name]} {
      lappend findings "port $name has no pin"
    } elseif {[dict get $pins $name direction] ne [$bterm getIoType]} {
      lappend findings "$name is [dict get $pins $name direction], and the database has [$bterm getIoType]"
    } elseif {[llength [dict get $pins $name shapes]] == 0} {
      lappend findings "$name has no shape"
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $ports $name]} {
      lappend findings "pin $name is no port of the database"
    }
  }

  # supplies on the M7 straps
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
      lappend findings "$name has no pin"
      continue
    }
    if {[dict get $pins $name use] ne $use} {
      lappend findings "$name is USE [dict get $pins $name use], not $use"
    }
    set rects {}
    set off {}
    foreach shape [dict get $pins $name shapes] {
      if {[lindex $shape 0] ne "M7"} {
        dict incr off [lindex $shape 0]
      } else {
        lappend rects [lrange $shape 1 end]
      }
    }
    dict for {layer count} $off {
      lappend findings "$name has $count shapes off M7, on $layer"
    }
    set straps [supply_straps $name]
    if {[llength $straps] == 0} {
      lappend findings "the database has no M7 strap of $name"
    }
    set bare {}
    foreach strap $straps {
      if {[llength [uncovered $strap $rects]]} {
        lappend bare [lindex $strap 0]
      }
    }
    if {[llength $bare]} {
      lappend findings "[llength $bare] of the [llength $straps] $name straps on M7 are no pin shape, the first at x [lindex $bare 0]"
    }
  }

  # keep-out and the top's layers
  set box [keepout]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set rects {}
    foreach shape [dict get $abstract obstructions] {
      if {[lindex $shape 0] eq $layer} {
        lappend rects [lrange $shape 1 end]
      }
    }
    if {[llength [uncovered $box $rects]]} {
      lappend findings "$layer leaves part of the keep-out open"
    }
  }
  set shapes [dict get $abstract obstructions]
  dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
      lappend shapes $shape
      lassign [lrange $shape 1 end] x0 y0 x1 y1
      if {[dict get $pin use] ni {POWER GROUND} && $x0 < [lindex $box 2] && $x1 > [lindex $box 0] \
          && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
        lappend findings "pin $name lies in the keep-out"
      }
    }
  }
  foreach shape $shapes {
    if {[lindex $shape 0] in {M8 M9}} {
      lappend findings "a shape on [lindex $shape 0], which the top keeps for its grid"
      break
    }
  }

  foreach finding $findings {
    puts "abstract: $finding"
  }
  if {[llength $findings]} {
    error "$path fails [llength $findings] checks"
  }
  puts "abstract: $path keeps the keep-out obstructed on M1 to M7, with [dict size $pins] pins"
}

# {port {max SLACK min SLACK}} in ps, INF where no path is timed
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list max [get_property $port slack_max] min [get_property $port slack_min]]
  }
  return $slacks
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && ![string match -nocase *nan* $value]}]
}

# header line of a generated view
set generated "Generated by make handoff (flow/handoff.mk, scripts/handoff_views.tcl) from the final database; do not edit."

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT).full
    check_abstract $::env(HANDOFF_OUT).full
    set input [open $::env(HANDOFF_OUT).full]
    set output [open $::env(HANDOFF_OUT) w]
    puts $output "# $generated"
    puts -nonewline $output [read $input]
    close $input
    close $output
    file delete $::env(HANDOFF_OUT).full
  }

  check-lef {
    check_abstract $::env(HANDOFF_LEF)
  }

  netlist {
    # fillers, taps and decaps have no signal pin and stay out, as in the flow's own netlist
    set removed {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[physical_only $master]} {
          lappend removed [$master getName]
        }
      }
    }
    write_verilog -remove_cells $removed $::env(HANDOFF_OUT)
  }

  spef {
    set corner $::env(HANDOFF_CORNER)
    set source $::env(HANDOFF_PARASITICS)
    set out $::env(HANDOFF_OUT)
    if {$source eq "extracted"} {
      set routed 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          set routed 1
          break
        }
      }
      if {!$routed} {
        error "$database has no routed signal net to extract"
      }
      define_process_corner -ext_model_index 0 $corner
      extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
      write_spef $out.raw
    } elseif {$source eq "placement"} {
      # placement estimates are only for trying the targets on a placed database
      read_corner_libraries $corner
      source $platform/setRC.tcl
      estimate_parasitics -placement -spef_file $out.raw
    } else {
      error "unknown parasitics source '$source'"
    }
    # net names hold slashes, so the header declares | as the divider (read_corner_parasitics)
    exec sed {1,40s/^\*DIVIDER \/$/*DIVIDER |/} $out.raw > $out
    file delete $out.raw
    if {[catch {exec grep -m1 -x {\*DIVIDER |} $out}]} {
      error "$out does not declare | as its divider"
    }
  }

  lib {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    set out $::env(HANDOFF_OUT)
    read_corner_libraries $corner
    read_corner_parasitics $::env(HANDOFF_SPEF)

    # port budgets in the SDC count from the tree's mean arrival, as after the flow's clock tree stage
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    set name ccp_${mode}_[string tolower $corner]
    write_timing_model -library_name $name -cell_name ccp $out.model
    set input [open $out.model]
    set output [open $out w]
    puts $output "/* $generated */"
    puts $output "/* Mode $mode at corner $corner, from the mode's SDC without set_driving_cell. */"
    puts -nonewline $output [read $input]
    close $input
    close $output
    file delete $out.model

    # the view must read back, beside the model's own library of the same name
    suppress_message STA 1140
    read_liberty $out
  }

  sdc {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    set source $::env(HANDOFF_SDC)
    read_corner_libraries $corner
    read_corner_parasitics $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $source

    # clock arrival at the register that at_mean_arrival chose for each clock, in ps
    # OpenSTA counts a -max input delay from the reference pin's late arrival and a -min one from its early arrival,
    # and an output's required time likewise, without any reconvergence credit. The resolved delays do the same.
    sta::worst_slack_cmd max
    set arrivals {}
    foreach key [array names ::clock_arrival::chosen] {
      regexp {^([^,]+),(.*)$} $key -> clock pin_name
      set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
      foreach side {min max} {
        set times [::clock_arrival::edges $vertex rise $side]
        set found [dict filter $times key [list $clock * rise]]
        if {[dict size $found] != 1} {
          error "no single $side rise arrival of $clock at $pin_name"
        }
        dict set arrivals $clock $side [expr {[sta::time_sta_ui [lindex [dict values $found] 0]]}]
      }
      dict set arrivals $clock pin $pin_name
    }

    set input [open $source]
    set lines [split [read $input] \n]
    close $input
    set references {}
    set written {}
    set propagated 0
    foreach line $lines {
      if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
      }
      if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
        if {![dict exists $arrivals $clock]} {
          error "at_mean_arrival chose no register for $clock"
        }
        dict set references $variable $clock
        if {!$propagated} {
          lappend written "${indent}# the tree is built, so every clock is propagated"
          lappend written "${indent}set_propagated_clock \[all_clocks\]"
          set propagated 1
        }
        lassign [list [dict get $arrivals $clock min] [dict get $arrivals $clock max] [dict get $arrivals $clock pin]] early late pin
        lappend written "${indent}# $clock port budgets count from its arrival at the register nearest its mean arrival,"
        lappend written [format "%s# %s, which is %.3f ps early and %.3f ps late" $indent $pin $early $late]
        continue
      }
      if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+((?:-(?:max|min|add_delay|rise|fall)\s+)*)(-?[0-9.]+)\s+(.+)$} \
          $line -> indent command variable flags budget objects]} {
        if {![dict exists $references $variable]} {
          error "\$$variable in '$line' is no at_mean_arrival result"
        }
        set clock [dict get $references $variable]
        set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
        set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
        if {[llength $sides] == 0} {
          set sides {-max -min}
        }
        foreach side $sides {
          set arrival [dict get $arrivals $clock [expr {$side eq "-max" ? "max" : "min"}]]
          set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
          lappend written "$indent[join [list $command -clock $clock $side [format %.3f $delay] {*}$others $objects]]"
        }
        continue
      }
      lappend written $line
    }
    set text [join $written \n]
    foreach word {at_mean_arrival mean_clock_arrival clock_arrival sdc.tcl reference_pin} {
      if {[string first $word $text] >= 0} {
        error "$source still needs '$word' after resolution"
      }
    }
    foreach variable [dict keys $references] {
      if {[regexp "\\\$$variable\\M" $text]} {
        error "\$$variable is used in a way that is not resolved"
      }
    }
    set output [open $::env(HANDOFF_OUT) w]
    puts $output "# $generated"
    puts $output "# Mode $mode at corner $corner: $source with its port budgets resolved for this corner."
    puts $output "# Times in ps and loads in fF, as in the kit's Liberty."
    puts -nonewline $output $text
    close $output

    set output [open $::env(HANDOFF_SLACKS) w]
    dict for {port slacks} [port_slacks] {
      puts $output "$port [dict get $slacks max] [dict get $slacks min]"
    }
    close $output
  }

  check-sdc {
    # the hand-off SDC is read as the top reads it, without sign-off's helper
    set corner $::env(HANDOFF_CORNER)
    read_corner_libraries $corner
    read_corner_parasitics $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    if {[llength [info commands at_mean_arrival]]} {
      error "at_mean_arrival is defined, so the SDC was not read on its own"
    }

    set expected {}
    set input [open $::env(HANDOFF_SLACKS)]
    while {[gets $input line] >= 0} {
      lassign $line port max min
      dict set expected $port [list max $max min $min]
    }
    close $input
    if {[dict size $expected] == 0} {
      error "no port slack in $::env(HANDOFF_SLACKS)"
    }

    # every port's worst setup and hold slack as with the mode's own SDC, to 0.01 ps
    set findings {}
    set slacks [port_slacks]
    dict for {port pair} $expected {
      foreach side {max min} {
        set want [dict get $pair $side]
        set got [expr {[dict exists $slacks $port] ? [dict get $slacks $port $side] : "missing"}]
        set same [expr {[string equal -nocase $want $got] || ([finite $want] && [finite $got] && abs($want - $got) <= 0.01)}]
        if {!$same} {
          lappend findings [format "%s %s slack %s ps, %s ps with the mode's SDC" $port \
            [expr {$side eq "max" ? "setup" : "hold"}] $got $want]
        }
      }
    }
    foreach finding [lrange $findings 0 19] {
      puts "sdc: $finding"
    }
    if {[llength $findings]} {
      error "[llength $findings] port slacks differ from the mode's SDC"
    }
    puts "sdc: $::env(HANDOFF_SDC) gives the slack of the mode's SDC at all [dict size $expected] ports"
  }

  default {
    error "unknown view '$view'"
  }
}
