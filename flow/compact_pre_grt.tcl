source flow/pre_grt.tcl

# slew margin of the repair after global routing
# ccp_compact works to 25% under the limit, where ccp's 20% left it at 0.319 ns of 0.32 after the ECO
set ::env(SLEW_MARGIN) 25
