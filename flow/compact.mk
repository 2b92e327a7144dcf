# ccp_compact: the design of flow/config.mk in an outline a fifth smaller. Only what the outline changes is set here.
include flow/config.mk

# floorplan
export CCP_UTILIZATION = 65
export CCP_DIE = 251.10 167.40

# global route
# repair after global routing to its own slew margin, and the ECO's margin in flow/compact_eco.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/compact_pre_grt.tcl

# second ECO
# the obstructions of flow/config.mk cover markers of ccp's layout, not of this outline's
export CCP_ECO_FIX_KEEPOUT =
