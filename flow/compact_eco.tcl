# slew margin of the ECO's repair
# ccp_compact repairs to 25% under the limit where flow/eco.tcl gives 20. The margin is a literal there, and that script
# also serves ccp's release, so its repair_design call is passed through with the margin replaced.
rename repair_design ccp_repair_design
proc repair_design {args} {
  set index [lsearch -exact $args -slew_margin]
  if {$index < 0} {
    utl::error FLW 930 "ECO: repair_design was called without -slew_margin"
  }
  lset args [expr {$index + 1}] 25
  puts "eco: repair_design with a slew margin of 25%"
  uplevel 1 [list ccp_repair_design {*}$args]
}

source flow/eco.tcl
