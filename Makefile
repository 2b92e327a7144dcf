SHELL := /bin/bash
export TMPDIR := /tmp

# configurations
# ccp, or with VARIANT=compact the derivative ccp_compact: the same design in a smaller outline, with its own flow
# settings (flow/compact.mk), build folder, sign-off configuration, views and pictures
VARIANT ?=
ifneq ($(filter-out compact,$(VARIANT)),)
$(error VARIANT must be empty or compact, not $(VARIANT))
endif
CONFIG_NAME := ccp$(if $(VARIANT),_$(VARIANT))
BUILD := build$(if $(VARIANT),/$(VARIANT))
# utilization of the core at the floorplan, as the plan derives it for each outline
PLAN_UTILIZATION := $(if $(VARIANT),65,52)
SIGNOFF_OUT := $(BUILD)/signoff
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := $(wildcard macros/*.v)

.PHONY: all lint function bench-selftest early picture picture-final signoff signoff-run final-checks ci clean

all: place

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module ccp \
	  --bbox-unsup $(RTL) $(MACRO_MODELS)

# bench, design rules, coverage and mutants on the sources
function:
	signoff run signoff/$(CONFIG_NAME).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the directed CompAck test must fail on the sources with CompAck sent ahead of the install
bench-selftest:
	scripts/bench_selftest.sh

# constraints and taps on the placed database
early: place
	signoff run signoff/$(CONFIG_NAME).toml --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

include flow/flow.mk
-include murphi/model.mk
-include scripts/checks.mk
include scripts/signoff.mk
include flow/handoff.mk

# the layout pictures in runs/, from the placed and the final database
# $(1) the database, $(2) the picture's name
define draw
	mkdir -p $(BUILD)/picture
	PICTURE_ODB=$(1) PICTURE_SHAPES=$(BUILD)/picture/$(2).txt openroad -no_init -exit scripts/layout_shapes.tcl < /dev/null
	klayout -zz -r scripts/layout_picture.py -rd source=$(BUILD)/picture/$(2).txt -rd out=runs/$(2).png
endef

picture: place
	$(call draw,$(FLOW_RESULTS)/3_place.odb,$(CONFIG_NAME)_place)

picture-final: final
	$(call draw,$(FLOW_RESULTS)/6_final.odb,$(CONFIG_NAME)_final)

# every stage to GDS, the full sign-off run in both modes, the own checks on the final database and the hand-off views.
# Use make -k, so that one failure leaves the rest to run.
signoff: signoff-run final-checks handoff

# the full run records its main figures in runs/signoff.csv, which is committed from it. A release run adds --release.
SIGNOFF_FLAGS ?= --record
signoff-run: final
	signoff run signoff/$(CONFIG_NAME).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(CONFIG_NAME)

# both run, so that a missed trunk limit does not hide the floorplan check
final-checks: final
	status=0; \
	$(MAKE) -k checks CHECKS_ODB=$(FLOW_RESULTS)/6_final.odb CHECKS_PLACED=$(FLOW_RESULTS)/6_final.odb \
	  CHECKS_TREE=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) floorplan-check FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

# what CI runs
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
