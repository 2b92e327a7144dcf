# the M3 obstruction moved north of the keep-out and the VDD pin moved from M7 to M6, on a copy of a good abstract
lassign $argv good bad
set input [open $good]
set lines [split [read $input] \n]
close $input

set section ""
set layer ""
set moved 0
set opened 0
set damaged {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section $pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$section eq "VDD" && [regexp {^(\s*)LAYER M7 ;} $line -> indent]} {
    set line "${indent}LAYER M6 ;"
    incr moved
  }
  if {$section eq "OBS" && $layer eq "M3" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set line "${indent}RECT $x0 [expr {max($y0, 40.0)}] $x1 $y1 ;"
    incr opened
  }
  lappend damaged $line
}
if {!$moved || !$opened} {
  error "$good has no VDD pin on M7 or no M3 obstruction"
}

set output [open $bad w]
puts -nonewline $output [join $damaged \n]
close $output
