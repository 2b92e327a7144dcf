# die from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # every DFFHQN becomes an SDFH of the same drive after the floorplan, so its growth is counted now
  if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
  }
}

# width is 1.5 times height and the core sits one margin inside the die, so that the outermost supply rails
# keep their vias; the utilization is counted over the core
set utilization [expr {$::env(CCP_UTILIZATION) / 100.0}]
set aspect $::env(CCP_ASPECT)
set margin $::env(CCP_CORE_MARGIN)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set height [expr {(($aspect + 1) * $margin + sqrt(pow(($aspect - 1) * $margin, 2) + $aspect * $core_area)) / $aspect}]

# two rows per step keeps the width on the site grid
set height [expr {ceil($height / 0.54) * 0.54}]
set width [expr {$aspect * $height}]

# the outline fixed at freeze, where one is given
# The derived outline follows the synthesized area, which the RTL of f9bddb8 made 166 um2 smaller, and gave run R17 a
# die of 279.45 x 186.30 um, outside the specification's area and off the feed points of the top.
if {[info exists ::env(CCP_DIE)] && [llength $::env(CCP_DIE)] == 2} {
  lassign $::env(CCP_DIE) width height
  puts [format "die: outline fixed at %.2f x %.2f um, %.1f%% of the core used" $width $height \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "die: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, at %.0f%% of the core" \
  $cell_area $scan_area $macro_area $::env(CCP_UTILIZATION)]
puts "die: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
