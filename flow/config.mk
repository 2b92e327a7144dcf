export DESIGN_NAME = ccp
export DESIGN_NICKNAME = ccp
export PLATFORM = asap7

# sources
# the RTL is the design's own list. The memories come from their Liberty views, so no model of them is read here.
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/ccp_flow.sdc
export CCP_FLOW_SDC = constraints/ccp_flow.sdc

# memories
export CCP_MACROS = fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(CCP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CCP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# LVT comes first, so flops, clock buffers, ties and hold buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
# the tracker line buffers are flops by design
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
export CCP_UTILIZATION = 52
# the outline fixed at freeze, which the utilization above gave at the first full pass
export CCP_DIE = 280.26 186.84
export CCP_ASPECT = 1.5
export CCP_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = flow/die_size.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_keepout.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 20

# clock tree
# the trunk and the trees below the gates are placed by flow/trunk.tcl, and the tree builder builds only below the
# free-running taps.
# Timing is repaired after the SDC is read again with the built tree, so the stock repair in the tree step is skipped.
# The tree nets keep no non-default rule, to avoid ODB-0445 in that repair.
export PRE_CTS_TCL = flow/trunk.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CCP_CTS_SDC = constraints/ccp_flow.sdc
export CCP_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CCP_GATE_CELL = ICGx2_ASAP7_75t_SL
export CCP_MUX_CELL = AO22x2_ASAP7_75t_SL
export CCP_CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none -buf_list {BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
export CCP_TREE_BUFFER = BUFx24_ASAP7_75t_SL
export CCP_LEAF_BUFFER = BUFx24_ASAP7_75t_SL
export CCP_DELAY_BUFFER = BUFx2_ASAP7_75t_L
# a delay buffer ahead of a spoke or branch is counted at its delay there: a BUFx2 takes 27 to 28 ps, and with a step of
# 20 ps run R14 put one on seven engine spokes 20.6 to 23.4 ps short of the latest, each of which then arrived later
export CCP_DELAY_STEP = 28
# longest trunk segment between repeaters, in um; the repeaters of an arm are spaced evenly. A second repeater on the
# bridge arm costs about 20 ps at its registers: at 100 um R14's arm (211 um) took two and arrived 31.6 ps later than
# R12's, and at 110 um R16's first tree gave its 222 um arm two and read 337.1 ps there on placement estimates.
export CCP_TRUNK_SEGMENT = 120
# branches are balanced on the arrival that this share of their sinks reach: 1.0, their latest sink, since the
# insertion limit binds the latest register
export CCP_BALANCE_QUANTILE = 1.0
# setup margin of the repair after the tree, on placement estimates: R16's 30 ps gave +32.6 ps there, and global-routing
# parasitics then read -72.0 ps
export CCP_SETUP_MARGIN = 60
export CCP_SCAN_HOLD_MARGIN = 10

# global route
# repair runs again on global-routing parasitics, to 35 ps of setup slack, with hold buffers kept off paths with less
# than that. R16 repaired to +8.1 ps here and read -27.5 ps on the detailed route's extraction, and a repair left to the
# ECO lost what it gained when the ECO routed every wire again. In R17 the repair reached +35.1 ps in 44 iterations and
# then stalled: with 1,658 endpoints under a 50-ps margin it passed 100 iterations at 4 s each, at 5% of them as at
# all of them, with no further change.
export SETUP_SLACK_MARGIN = 35
export TNS_END_PERCENT = 5
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
export CCP_CLOCK_LAYERS = M6-M7
# runs of clock guides above the leaves on lower layers that flow/clock_guides.tcl moves up, and their widening
export CCP_CLOCK_GUIDE_MIN_UM = 3
export CCP_CLOCK_GUIDE_SLACK_UM = 1.2
export POST_GLOBAL_ROUTE_TCL = flow/grt.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# detailed route
# cells added by the repairs after the tree get their supplies before routing
export PRE_DETAIL_ROUTE_TCL = flow/pre_drt.tcl
export SKIP_REPORT_METRICS = 1

# eco
# the ECO swaps LVT cells to SLVT on paths under CCP_ECO_SWAP_MARGIN of setup slack and at slew misses, then repairs
# slew to 20% under the limit, setup to CCP_ECO_SETUP_MARGIN, hold to 15 ps, and shift paths between registers to
# CCP_ECO_SCAN_HOLD_MARGIN, which is 5 ps over the earlier steps' since the ECO's own route took 9.3 ps of hold in R17
export CCP_ECO_SWAP_MARGIN = 40
export CCP_ECO_SETUP_MARGIN = 20
export CCP_ECO_SCAN_HOLD_MARGIN = 15

# final
# the clock trim ahead of the final stage (flow/clock_trim.tcl) swaps clock repeaters to SLVT on the paths of clock pins
# later than CCP_TRIM_INSERTION ps at the slow corner, 5 ps under the specification's 350, so that each branch it can
# reach keeps that margin. A swap stands only while the hold slack behind it stays at least CCP_TRIM_HOLD_GUARD ps and
# its setup slack at least CCP_TRIM_SETUP_GUARD ps (the first ECO's setup margin), or where each was before.
export CCP_TRIM_INSERTION = 345
export CCP_TRIM_HOLD_GUARD = 10
export CCP_TRIM_SETUP_GUARD = 20

# end

# second ECO
# flow/eco_fix.tcl on the first ECO's routed database, whose result the final stage reads: threshold swaps keep the
# threshold of a cell whose pins hold by less than CCP_SWAP_HOLD_GUARD ps (the fast corner held by 9.8 ps after the
# first ECO's route in R19), the load pins of a net over the slew limit are shared among BUFx8s, each over a group whose
# bounding box has a half-perimeter of at most CCP_ECO_FIX_GROUP um (R19's net23389 had 20 such loads over 25 by 38
# um), and every signal wire is routed again beside routing obstructions over the places of sign-off's routing markers
# on R19's final database (an M4 wire end of cfg\[10\] beside VDD)
export CCP_SWAP_HOLD_GUARD = 20
export CCP_ECO_FIX_GROUP = 45
export CCP_ECO_FIX_KEEPOUT = M4 71.20 62.88 71.37 62.97
