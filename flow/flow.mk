FLOW_WORK ?= build/flow
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ccp/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# the platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage keys
# each stage is keyed by the content of its inputs, its own part of the configuration and the key of the stage
# before it, so a new date alone redoes nothing.
flow_key = $(shell { echo '$(1)'; sed -n '/^# $(2)/,/^# $(3)/p' flow/config.mk; cat $(4); } | sha256sum | cut -c1-16)

SYNTH_INPUTS = $(DESIGN_JSON) $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))") \
	constraints/ccp_flow.sdc flow/synth_keep.tcl
FLOORPLAN_INPUTS = flow/die_size.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_keepout.tcl
PLACE_INPUTS = flow/pins.tcl flow/scan_stitch.tcl

SYNTH_KEY := $(call flow_key,$(FLOW_DONT_USE),sources,floorplan,$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call flow_key,$(SYNTH_KEY),floorplan,placement,$(FLOORPLAN_INPUTS))
PLACE_KEY := $(call flow_key,$(FLOORPLAN_KEY),placement,end,$(PLACE_INPUTS))

# a stamp stands only while its database does
flow_stamp = $(if $(wildcard $(FLOW_RESULTS)/$(2)),$(FLOW_STAMPS)/$(1).$($(3)),$(FLOW_STAMPS)/$(1).missing)

SYNTH_STAMP := $(call flow_stamp,synth,1_synth.odb,SYNTH_KEY)
FLOORPLAN_STAMP := $(call flow_stamp,floorplan,2_floorplan.odb,FLOORPLAN_KEY)
PLACE_STAMP := $(call flow_stamp,place,3_place.odb,PLACE_KEY)

.PHONY: synth floorplan place floorplan-check floorplan-check-bad

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

$(SYNTH_STAMP):
	$(ORFS) yosys-dependencies do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_STAMPS) && rm -f $(FLOW_STAMPS)/synth.* && touch $(FLOW_STAMPS)/synth.$(SYNTH_KEY)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(ORFS) do-floorplan
	rm -f $(FLOW_STAMPS)/floorplan.* && touch $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	$(ORFS) do-place
	rm -f $(FLOW_STAMPS)/place.* && touch $(FLOW_STAMPS)/place.$(PLACE_KEY)

# floorplan and scan targets on the placed design
# stdin is closed, so that a script error ends the session instead of waiting at a prompt
FLOW_CHECK = CHECK_CONFIG=flow/config.mk CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	openroad -no_init -exit -threads $(FLOW_THREADS)

floorplan-check: $(PLACE_STAMP)
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK) scripts/check_floorplan.tcl < /dev/null

# the check must fail on a placed design with a cell moved into the keep-out and a data macro turned
floorplan-check-bad: $(PLACE_STAMP)
	mkdir -p $(FLOW_WORK)/check
	CASE_IN=$(FLOW_RESULTS)/3_place.odb CASE_OUT=$(FLOW_WORK)/check/bad.odb \
		openroad -no_init -exit tests/cases/floorplan/keepout_intrusion.tcl < /dev/null
	! CHECK_ODB=$(FLOW_WORK)/check/bad.odb $(FLOW_CHECK) scripts/check_floorplan.tcl < /dev/null
