ROUTE_WORK ?= build/flow-cts
ROUTE_PLACED ?= build/flow/results/asap7/ccp/base
ROUTE_THREADS ?= 6
ROUTE_PRE_CTS ?= flow/cts.tcl
ROUTE_POST_CTS ?= flow/post_cts.tcl
ROUTE_RESULTS = $(ROUTE_WORK)/results/asap7/ccp/base
ROUTE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# tree, then global route
# the tree is built from the placed database of the main flow, in a work folder of its own. Timing is repaired
# after the SDC is read again with the built tree, so the stock repair in the tree step is skipped.
# The clock nets keep no non-default rule, to avoid ODB-0445 in the repair after the tree.
ROUTE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
ROUTE_GRT_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ROUTE_WORK) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(ROUTE_DONT_USE)' \
	SKIP_REPORT_METRICS=1 GENERATE_ARTIFACTS_ON_FAILURE=1

.PHONY: route-seed tree global-route

route-seed:
	mkdir -p $(ROUTE_RESULTS) $(ROUTE_WORK)/objects/asap7/ccp/base
	cp $(ROUTE_PLACED)/3_place.odb $(ROUTE_PLACED)/3_place.sdc $(ROUTE_PLACED)/1_2_yosys.v $(ROUTE_RESULTS)/
	cp -r $(dir $(subst /results/,/objects/,$(ROUTE_PLACED)/))* $(ROUTE_WORK)/objects/asap7/ccp/base/

tree:
	$(ROUTE_ORFS) do-4_1_cts do-4_cts SKIP_CTS_REPAIR_TIMING=1 CTS_ARGS='$(ROUTE_CTS_ARGS)' \
		PRE_CTS_TCL=$(ROUTE_PRE_CTS) POST_CTS_TCL=$(ROUTE_POST_CTS) CCP_CTS_SDC=$(CURDIR)/constraints/ccp_flow.sdc

# the keep-out's obstructions on M1 to M7 come with the database
global-route:
	$(ROUTE_ORFS) do-5_1_grt SKIP_INCREMENTAL_REPAIR=1 GLOBAL_ROUTE_ARGS='$(ROUTE_GRT_ARGS)' \
		POST_GLOBAL_ROUTE_TCL=flow/grt.tcl
