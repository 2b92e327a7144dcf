FLOW_WORK ?= $(BUILD)/flow
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8
# detailed routing takes about 3 GB a thread on this block (36.7 GB at 12 threads in run R3)
ROUTE_THREADS ?= 12
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ccp/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# the platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# the derivative's settings file includes flow/config.mk and overrides only what its outline changes
FLOW_CONFIG = $(if $(VARIANT),flow/$(VARIANT).mk,flow/config.mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage keys
# each stage is keyed by the content of its inputs, its own part of the configuration and the key of the stage
# before it, so a new date alone redoes nothing.
flow_key = $(shell { echo '$(1)'; sed -n '/^# $(2)/,/^# $(3)/p' flow/config.mk; cat $(4); } | sha256sum | cut -c1-16)

# synthesis reads only the top and the source list of design.json, so a new bench run redoes nothing
SYNTH_SOURCES := $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(d['top'], *d['files'])")
SYNTH_INPUTS = $(wordlist 2,$(words $(SYNTH_SOURCES)),$(SYNTH_SOURCES)) \
	constraints/ccp_flow.sdc flow/synth_keep.tcl
FLOORPLAN_INPUTS = flow/die_size.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_keepout.tcl \
	$(if $(VARIANT),$(FLOW_CONFIG))
PLACE_INPUTS = flow/pins.tcl flow/scan_stitch.tcl
CTS_INPUTS = flow/trunk.tcl flow/post_cts.tcl flow/scan_hold.tcl constraints/ccp_flow.sdc
ROUTE_INPUTS = flow/pre_grt.tcl flow/grt.tcl flow/clock_guides.tcl flow/scan_hold.tcl \
	$(if $(VARIANT),flow/$(VARIANT)_pre_grt.tcl)
ECO_REPAIR_INPUTS = flow/eco_extract.tcl flow/eco.tcl flow/scan_hold.tcl $(if $(VARIANT),flow/$(VARIANT)_eco.tcl)

SYNTH_KEY := $(call flow_key,$(FLOW_DONT_USE) $(SYNTH_SOURCES),sources,floorplan,$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call flow_key,$(SYNTH_KEY),floorplan,placement,$(FLOORPLAN_INPUTS))
PLACE_KEY := $(call flow_key,$(FLOORPLAN_KEY),placement,clock tree,$(PLACE_INPUTS))
CTS_KEY := $(call flow_key,$(PLACE_KEY),clock tree,global route,$(CTS_INPUTS))
GRT_KEY := $(call flow_key,$(CTS_KEY),global route,detailed route,$(ROUTE_INPUTS))
ROUTE_KEY := $(call flow_key,$(GRT_KEY),detailed route,eco,flow/pre_drt.tcl)
ECO_REPAIR_KEY := $(call flow_key,$(ROUTE_KEY),eco,final,$(ECO_REPAIR_INPUTS))
ECO_KEY := $(call flow_key,$(ECO_REPAIR_KEY),eco,final,flow/eco_route.tcl)
ECO_FIX_INPUTS = flow/eco_fix_extract.tcl flow/eco_fix.tcl flow/eco_route.tcl
ECO_FIX_KEY := $(call flow_key,$(ECO_KEY),second ECO,end of file,$(ECO_FIX_INPUTS))
CLOCK_TRIM_INPUTS = flow/clock_trim_extract.tcl flow/clock_trim.tcl scripts/clock_network.tcl
CLOCK_TRIM_KEY := $(call flow_key,$(ECO_FIX_KEY),final,end,$(CLOCK_TRIM_INPUTS))
FINAL_KEY := $(call flow_key,$(CLOCK_TRIM_KEY),final,end,/dev/null)

# a stamp stands only while its database does
flow_stamp = $(if $(wildcard $(FLOW_RESULTS)/$(2)),$(FLOW_STAMPS)/$(1).$($(3)),$(FLOW_STAMPS)/$(1).missing)

SYNTH_STAMP := $(call flow_stamp,synth,1_synth.odb,SYNTH_KEY)
FLOORPLAN_STAMP := $(call flow_stamp,floorplan,2_floorplan.odb,FLOORPLAN_KEY)
PLACE_STAMP := $(call flow_stamp,place,3_place.odb,PLACE_KEY)
CTS_STAMP := $(call flow_stamp,cts,4_cts.odb,CTS_KEY)
GRT_STAMP := $(call flow_stamp,grt,5_1_grt.odb,GRT_KEY)
ROUTE_STAMP := $(call flow_stamp,route,5_3_fillcell.odb,ROUTE_KEY)
ECO_REPAIR_STAMP := $(call flow_stamp,eco_repair,5_4_eco_repaired.odb,ECO_REPAIR_KEY)
ECO_STAMP := $(call flow_stamp,eco,5_4_eco.odb,ECO_KEY)
ECO_FIX_STAMP := $(call flow_stamp,eco_fix,5_6_eco_fix.odb,ECO_FIX_KEY)
CLOCK_TRIM_STAMP := $(call flow_stamp,clock_trim,5_7_clock_trim.odb,CLOCK_TRIM_KEY)
FINAL_STAMP := $(call flow_stamp,final,6_final.gds,FINAL_KEY)

.PHONY: synth floorplan place cts grt route eco eco-fix clock-trim final floorplan-check floorplan-check-bad tree-levels

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
eco-fix: $(ECO_FIX_STAMP)
clock-trim: $(CLOCK_TRIM_STAMP)
final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	$(ORFS) yosys-dependencies
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	mkdir -p $(FLOW_STAMPS) && rm -f $(FLOW_STAMPS)/synth.* && touch $(FLOW_STAMPS)/synth.$(SYNTH_KEY)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(ORFS) do-floorplan
	rm -f $(FLOW_STAMPS)/floorplan.* && touch $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	$(ORFS) do-place
	rm -f $(FLOW_STAMPS)/place.* && touch $(FLOW_STAMPS)/place.$(PLACE_KEY)

$(CTS_STAMP): $(PLACE_STAMP)
	$(ORFS) do-4_1_cts
	$(ORFS) do-4_cts
	rm -f $(FLOW_STAMPS)/cts.* && touch $(FLOW_STAMPS)/cts.$(CTS_KEY)

$(GRT_STAMP): $(CTS_STAMP)
	$(ORFS) do-5_1_grt
	rm -f $(FLOW_STAMPS)/grt.* && touch $(FLOW_STAMPS)/grt.$(GRT_KEY)

$(ROUTE_STAMP): $(GRT_STAMP)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_3_fillcell
	rm -f $(FLOW_STAMPS)/route.* && touch $(FLOW_STAMPS)/route.$(ROUTE_KEY)

# ORFS's do- targets name no prerequisites, so a stage's steps are run one sub-make each: given in one call under
# make -j, its final report ran before its fill (run R8).

# ECO on the routed database
# extraction, repair on its parasitics and a global route of the changed nets, then the detailed route, each in a
# session of its own. Its result stands in for the routed database from here on.
$(ECO_REPAIR_STAMP): $(ROUTE_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(if $(VARIANT),flow/$(VARIANT)_eco.tcl,flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(FLOW_STAMPS)/eco_repair.* && touch $(FLOW_STAMPS)/eco_repair.$(ECO_REPAIR_KEY)

$(ECO_STAMP): $(ECO_REPAIR_STAMP)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc
	rm -f $(FLOW_STAMPS)/eco.* && touch $(FLOW_STAMPS)/eco.$(ECO_KEY)

# second ECO on the first ECO's routed database (flow/eco_fix.tcl): extraction, threshold swaps and slew buffers on its
# parasitics, then flow/eco_route.tcl on its own databases, beside the obstructions of CCP_ECO_FIX_KEEPOUT. Its result
# is the routed database, 5_6_eco_fix.odb, that the clock trim reads. ECO_ROUTE_KEEPOUT is given to the flow's make as
# the text $(CCP_ECO_FIX_KEEPOUT), which that make expands from flow/config.mk.
$(ECO_FIX_STAMP): $(ECO_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/eco_fix_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_fix_extract
	$(ORFS) run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_eco_fix
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) ECO_ROUTE_INPUT=5_6_eco_fix_placed.odb ECO_ROUTE_SDC=5_route.sdc \
	  ECO_ROUTE_NETS=5_6_eco_fix_nets.txt ECO_ROUTE_OUTPUT=5_6_eco_fix ECO_ROUTE_KEEPOUT='$$(CCP_ECO_FIX_KEEPOUT)' \
	  run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_fix_route
	cp $(FLOW_RESULTS)/5_6_eco_fix.odb $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_STAMPS)/eco_fix.* && touch $(FLOW_STAMPS)/eco_fix.$(ECO_FIX_KEY)

# clock trim on the second ECO's routed database (flow/clock_trim.tcl): extraction, then threshold swaps of clock
# repeaters, which change no wire. Its result is the routed database, 5_route.odb, that the final stage reads; it reads
# 5_6_eco_fix.odb, so that it gives the same result each time it runs.
$(CLOCK_TRIM_STAMP): $(ECO_FIX_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/clock_trim_extract.tcl RUN_LOG_NAME_STEM=5_7_clock_trim_extract
	$(ORFS) run RUN_SCRIPT=flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_7_clock_trim
	cp $(FLOW_RESULTS)/5_7_clock_trim.odb $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_STAMPS)/clock_trim.* && touch $(FLOW_STAMPS)/clock_trim.$(CLOCK_TRIM_KEY)

$(FINAL_STAMP): $(CLOCK_TRIM_STAMP)
	$(ORFS) do-6_1_fill
	$(ORFS) do-6_1_fill.sdc
	$(ORFS) do-6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds
	rm -f $(FLOW_STAMPS)/final.* && touch $(FLOW_STAMPS)/final.$(FINAL_KEY)

# floorplan and scan targets on the placed design
# stdin is closed, so that a script error ends the session instead of waiting at a prompt
FLOW_CHECK_INPUTS = CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v CHECK_UTILIZATION=$(PLAN_UTILIZATION)
FLOW_CHECK = $(FLOW_CHECK_INPUTS) CHECK_FEED_DIE='$(FEED_DIE_UM)' openroad -no_init -exit -threads $(FLOW_THREADS)

FLOORPLAN_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

floorplan-check: $(PLACE_STAMP)
	CHECK_ODB=$(FLOORPLAN_CHECK_ODB) $(FLOW_CHECK) scripts/check_floorplan.tcl < /dev/null

# the check must fail on a placed design with a cell moved into the keep-out and a data macro turned, on feed
# points made for another die, and against the other outline's utilization
floorplan-check-bad: $(PLACE_STAMP)
	mkdir -p $(FLOW_WORK)/check
	CASE_IN=$(FLOW_RESULTS)/3_place.odb CASE_OUT=$(FLOW_WORK)/check/bad.odb \
		openroad -no_init -exit tests/cases/floorplan/keepout_intrusion.tcl < /dev/null
	! CHECK_ODB=$(FLOW_WORK)/check/bad.odb $(FLOW_CHECK) scripts/check_floorplan.tcl < /dev/null
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK_INPUTS) CHECK_FEED_DIE='280 186.84' \
	  openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl < /dev/null > $(FLOW_WORK)/check/feed_die.log 2>&1 || true
	grep -q '^FAIL feed-point die' $(FLOW_WORK)/check/feed_die.log
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK_INPUTS) CHECK_UTILIZATION=$(if $(VARIANT),52,65) \
	  CHECK_FEED_DIE='$(FEED_DIE_UM)' openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	  < /dev/null > $(FLOW_WORK)/check/utilization.log 2>&1 || true
	grep -q '^FAIL floorplan settings' $(FLOW_WORK)/check/utilization.log

# clock arrival at each level of the trees below the gates (slow corner), on the tree step's database before repair
TREE_LEVELS_ODB ?= 4_1_tree.odb
tree-levels: $(CTS_STAMP)
	$(ORFS) TREE_ODB=$(TREE_LEVELS_ODB) TREE_SDC=$(TREE_LEVELS_ODB:.odb=.sdc) $(if $(TREE_GLOBAL_ROUTE),TREE_GLOBAL_ROUTE=1) \
	  run RUN_SCRIPT=scripts/tree_levels.tcl RUN_LOG_NAME_STEM=tree_levels

# flow/eco_route.tcl on a case from the flow's own gcd (scripts/eco_route_case.sh): the ECO route of the changed nets
# (ECO_ROUTE_SCOPE=changed) must end with no marker of the router's rules over the whole die, and a copy of the script
# without its check of the whole die must fail
.PHONY: eco-route-case
eco-route-case:
	scripts/eco_route_case.sh good
	! scripts/eco_route_case.sh bad
