# trunk rule
# the placed trunk, from the root muxes to the trunk ends, gets double spacing. A double width left width markers on M4
# (M4.W.3) and Rect Only shapes on M5 beside the split buffer in run R1, so the width stays at the minimum. The nets
# below the gates and taps keep the default rule: with the rule on the 53 root and spoke nets as well, global routing
# had not ended after 45 minutes in the tree trials, against 6 minutes without.
set block [ord::get_db_block]
set trunk_nets {}
foreach mux {u_clock_ctrl.u_mux_core/u_mux u_clock_ctrl.u_mux_fab/u_mux} {
  lappend trunk_nets [[[$block findInst $mux] findITerm Y] getNet]
}
foreach net [$block getNets] {
  if {[string match clknet_trunk_* [$net getName]] && ![regexp {_(free|registers)$} [$net getName]]} {
    lappend trunk_nets $net
  }
}
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk rule on [llength $trunk_nets] nets"

# clock layers
# every clock net is routed on M6 and M7, whose resistance is 12 ohm/um against 19 to 20 on M4 and M5. In the tree
# trials this took the latest register of core_clk from 480 to 418 ps on global-routing parasitics.
set_routing_layers -clock $::env(CCP_CLOCK_LAYERS)

# slew margin of the repair after global routing
# in R3 the repair here buffered 94 nets over the 0.32 ns limit on global-routing parasitics, and 87 to 151 pins were
# over it again on extracted ones (worst 0.37 ns), so the repair now works to 20% under the limit. Set here, the margin
# binds no other stage.
set ::env(SLEW_MARGIN) 20

# shift paths between registers
# the stock repair after global routing leaves them out, and flow/grt.tcl repairs them to their own margin
source flow/scan_hold.tcl
set ::scan_hold_pins [register_scan_inputs]
set_false_path -hold -to $::scan_hold_pins

# layer adjustment
# the gcells just north of the keep-out's east half carry the nets that go round it, under cells at 54% of the area
# there (37% north of its west half). At the platform's 25% the router left 5 of those gcells one track over after its
# 30 extra iterations in run R15 (GRT-0116, which suggests 22%), and R14's reached none only at its 28th. 22% gives each
# of them about one track more.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
