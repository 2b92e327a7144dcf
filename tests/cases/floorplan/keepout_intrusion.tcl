# one register moved into the keep-out and one data macro turned, on a copy of the placed database
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set box [lindex [lmap blockage [$block getBlockages] {$blockage getBBox}] 0]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] / 2}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

write_db $::env(CASE_OUT)
