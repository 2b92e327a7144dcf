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

# shift paths between registers, to their own margin
unset_path_exceptions -hold -to $::scan_hold_pins
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(CCP_SCAN_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt

# clock nets above the leaves on M6 and M7
source flow/clock_guides.tcl
