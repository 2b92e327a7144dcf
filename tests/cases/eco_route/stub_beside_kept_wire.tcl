# Test case for flow/eco_route.tcl, written from the flow's own asap7 gcd after its detailed route: one net loses its
# wire as if the ECO repair had changed it, and a stub net on M3 runs beside a kept M3 wire far from that net, its
# centre 30 nm from the kept wire's, below the layer's spacing. Inputs: CASE_IN (the routed .odb), CASE_DIR (the
# results folder to write 5_4_eco_repaired.odb and 5_4_eco_nets.txt to).
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    lappend nets $net
  }
}
set changed [lindex $nets 0]
set box [[[lindex [$changed getITerms] 0] getInst] getBBox]
set cx [$box xMin]
set cy [$box yMin]
odb::dbWire_destroy [$changed getWire]

# the kept vertical M3 segment longest from the changed net's first cell
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set best {}
set best_distance -1
foreach net [lrange $nets 1 end] {
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M3" || [$shape yMax] - [$shape yMin] <= 1000} {
        continue
      }
      set distance [expr {abs([$shape xMin] - $cx) + abs([$shape yMin] - $cy)}]
      if {$distance > $best_distance} {
        set best_distance $distance
        set best [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
if {$best eq ""} {
  error "case: no kept M3 segment longer than 1 um"
}
lassign $best victim x1 y1 x2 y2
set wire [odb::dbWire_create [odb::dbNet_create $block eco_test_stub]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
set x [expr {($x1 + $x2) / 2 + 30}]
$encoder addPoint $x [expr {$y1 + 100}]
$encoder addPoint $x [expr {$y2 - 100}]
$encoder end
puts "case: changed net [$changed getName] at ($cx, $cy); stub beside $victim at ($x1, $y1)-($x2, $y2),\
  [expr {$best_distance / 1000.0}] um away"
set stream [open $::env(CASE_DIR)/5_4_eco_nets.txt w]
puts $stream [$changed getName]
close $stream
write_db $::env(CASE_DIR)/5_4_eco_repaired.odb
