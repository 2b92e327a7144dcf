# keep-out obstructions
set block [ord::get_db_block]
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == 0} {
    lappend layers [[$box getTechLayer] getName]
  }
}
puts "keep-out obstructions on: [lsort -unique $layers]"

# congestion maps
# the map is the router's own grid, so it is written here while the router still holds it. A failed dump is
# reported and leaves the routed database to be written.
foreach source {Routing RUDY} {
  set map $::env(REPORTS_DIR)/congestion_[string tolower $source].csv
  if {[catch {gui::dump_heatmap $source $map} message]} {
    puts "congestion map: $source not written: $message"
  } else {
    puts "congestion map: $map"
  }
}
