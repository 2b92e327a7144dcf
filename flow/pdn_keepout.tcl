# keep-out on M7
# added after the grid, so the M7 straps and their block pins run on over the keep-out while signals stay off it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0 && abs(([$box xMin] + [$box xMax]) / 2 - $die_center) <= 1} {
    odb::dbObstruction_create $block [$tech findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
