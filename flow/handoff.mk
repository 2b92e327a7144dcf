HANDOFF_RESULTS ?= $(BUILD)/flow/results/asap7/ccp/base
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
# sign-off's parasitics folder (SS.spef, TT.spef, FF.spef) of the same database, or empty to extract them here
HANDOFF_SPEF_DIR ?=
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_THREADS ?= 1
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_COMMITTED ?= views$(if $(VARIANT),/$(CONFIG_NAME))

# parasitics
# The platform ships one set of OpenRCX rules (rcx_patterns.rules) with a single model and no separate minimum or
# maximum corner, so every SPEF file holds the same wire RC and the corners differ only in their cell libraries.
HANDOFF_RCX_RULES ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
# extracted, or placement to try the targets on a placed database (never for a hand-off)
HANDOFF_PARASITICS ?= extracted

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
handoff_corner_name = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),ccp_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(HANDOFF_LIBS:.lib=.sdc)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,ccp.gds ccp.lef ccp.v ccp_trunk.rpt $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
	$(foreach corner,$(HANDOFF_CORNERS),ccp_$(corner).spef))

# one openroad session a view, mode and corner
# stdin is closed, so that a script error ends the session instead of waiting at a prompt. Each view is written to a
# .part file and renamed only when its session has ended cleanly.
HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_LIBRARIES=$(HANDOFF_WORK)/lib \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl < /dev/null
handoff_failed = { tail -n 20 $(1); echo "handoff: $(2) failed, log in $(1)"; exit 1; }

.PHONY: handoff handoff-commit handoff-selftest

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# the abstract and the timing models are committed, and sign-off compares them with the ones just built
HANDOFF_REBUILT = $(HANDOFF_DIR)/ccp.lef $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBS))

handoff-commit: $(HANDOFF_REBUILT)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/

# sign-off's rebuilt check reads these views, so they are built first
signoff-run: $(HANDOFF_REBUILT)

# A run whose database is not the committed views' (a new clock tree, say) adopts its own views before its sign-off run
# with HANDOFF_ADOPT=1. The rebuilt check then compares those views with themselves in that run, and says nothing of
# the committed ones; a later run from a clean checkout must rebuild them byte for byte.
ifeq ($(HANDOFF_ADOPT),1)
signoff-run: handoff-commit
endif

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# inputs from the flow
# Views of the flow's own database wait for its final stage. The stamp comes from flow/flow.mk, so this file is
# included after it.
HANDOFF_FINAL ?= $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(HANDOFF_ODB)),$(FINAL_STAMP))

# order-only, since the stamp is written after the database, and as a normal prerequisite it would make every
# view out of date at each make
$(HANDOFF_ODB) $(HANDOFF_GDS): | $(HANDOFF_FINAL)
	@test -f $@ || { echo "handoff: $@ is missing, and only the flow's final stage writes it"; exit 1; }

# Each view depends on the stamp too: make reads a database's date before the final stage rewrites it, and since the
# database's own rule runs no recipe it keeps that date, so in run R22 the new 6_final.gds left the hand-off GDS of the
# run before. A view written after the stamp is newer than it, so this redoes nothing at the next make.
HANDOFF_DATABASE = $(HANDOFF_ODB) $(HANDOFF_FINAL)

# clock gates in the kit's Liberty
# A clock gate that is held open by SE (scan shift) passes no rising edge in OpenSTA, because the condition on its
# falling-only arc disables the default arc. The timers here read a copy of each sequential library without that
# condition, as sign-off does, so the registers behind the gates are timed in shift mode too.
HANDOFF_SEQ_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS TT FF, \
	$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HANDOFF_WORK)/lib/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	test $$(grep -c '(ENA) + (!ENA \* SE)' $<) -gt $$(grep -c '(ENA) + (!ENA \* SE)' $@.part)
	mv $@.part $@

# layout
$(HANDOFF_DIR)/ccp.gds: $(HANDOFF_GDS) $(HANDOFF_FINAL) | $(HANDOFF_DIR)
	test -s $<
	cp $< $@.part && mv $@.part $@

# abstract and netlist
# The abstract is checked against the database before it is handed off: the die, every port, the supply pins on the
# M7 straps, obstructions over the keep-out on M1 to M7, and nothing on M8 or M9.
$(HANDOFF_DIR)/ccp.lef: $(HANDOFF_DATABASE) scripts/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_VIEW=lef HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || $(call handoff_failed,$(HANDOFF_WORK)/lef.log,$@)
	mv $@.part $@

$(HANDOFF_DIR)/ccp.v: $(HANDOFF_DATABASE) scripts/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_VIEW=netlist HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || $(call handoff_failed,$(HANDOFF_WORK)/netlist.log,$@)
	mv $@.part $@

# parasitics of each corner
ifeq ($(HANDOFF_SPEF_DIR),)
$(HANDOFF_DIR)/ccp_%.spef: $(HANDOFF_DATABASE) scripts/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_VIEW=spef HANDOFF_CORNER=$(call handoff_corner_name,$*) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || $(call handoff_failed,$(HANDOFF_WORK)/spef_$*.log,$@)
	mv $@.part $@
else
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/ccp_$(corner).spef: \
	$(HANDOFF_SPEF_DIR)/$(call handoff_corner_name,$(corner)).spef))

$(HANDOFF_DIR)/ccp_%.spef: | $(HANDOFF_DIR)
	test -s $(HANDOFF_SPEF_DIR)/$(call handoff_corner_name,$*).spef
	cp $(HANDOFF_SPEF_DIR)/$(call handoff_corner_name,$*).spef $@.part && mv $@.part $@
endif

# timing models and constraints of one mode and corner
# The models are written from a copy of the mode's SDC without set_driving_cell, because write_timing_model counts the
# clock port's driving cell into every arc. The hand-off SDC is the mode's SDC with the port budgets resolved at the
# corner, and it must give every port the slack that the mode's own SDC gives.
$(HANDOFF_WORK)/ccp_%_model.sdc: constraints/ccp_%.sdc | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@.part
	! grep -n 'set_driving_cell' $@.part
	mv $@.part $@

# $(1) mode, $(2) corner
define handoff_timing
$(HANDOFF_DIR)/ccp_$(1)_$(2).lib: $(HANDOFF_DATABASE) $(HANDOFF_DIR)/ccp_$(2).spef $(HANDOFF_WORK)/ccp_$(1)_model.sdc \
		scripts/handoff_views.tcl $(HANDOFF_SEQ_LIBS)
	HANDOFF_VIEW=lib HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_corner_name,$(2)) HANDOFF_SPEF=$(HANDOFF_DIR)/ccp_$(2).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/ccp_$(1)_model.sdc HANDOFF_OUT=$$@.part $(HANDOFF_OPENROAD) \
	  > $(HANDOFF_WORK)/lib_$(1)_$(2).log 2>&1 || $$(call handoff_failed,$(HANDOFF_WORK)/lib_$(1)_$(2).log,$$@)
	mv $$@.part $$@

$(HANDOFF_WORK)/ccp_$(1)_$(2).sdc: $(HANDOFF_DATABASE) $(HANDOFF_DIR)/ccp_$(2).spef constraints/ccp_$(1).sdc \
		scripts/handoff_views.tcl $(HANDOFF_SEQ_LIBS)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_corner_name,$(2)) HANDOFF_SPEF=$(HANDOFF_DIR)/ccp_$(2).spef \
	  HANDOFF_SDC=constraints/ccp_$(1).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/slack_$(1)_$(2).txt HANDOFF_OUT=$$@.part \
	  $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || $$(call handoff_failed,$(HANDOFF_WORK)/sdc_$(1)_$(2).log,$$@)
	mv $$@.part $$@

$(HANDOFF_DIR)/ccp_$(1)_$(2).sdc: $(HANDOFF_WORK)/ccp_$(1)_$(2).sdc
	HANDOFF_VIEW=check-sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_corner_name,$(2)) HANDOFF_SPEF=$(HANDOFF_DIR)/ccp_$(2).spef \
	  HANDOFF_SDC=$$< HANDOFF_SLACKS=$(HANDOFF_WORK)/slack_$(1)_$(2).txt $(HANDOFF_OPENROAD) \
	  > $(HANDOFF_WORK)/check_sdc_$(1)_$(2).log 2>&1 || $$(call handoff_failed,$(HANDOFF_WORK)/check_sdc_$(1)_$(2).log,$$@)
	cp $$< $$@.part && mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# trunk report, one session a corner
# The report is handed off whether the tree meets its limits or not, since its last line gives the verdict and the
# limits it misses. A session that ends without that line (no tree, a script error) stops the hand-off. make
# final-checks fails on a missed limit.
$(HANDOFF_WORK)/trunk_%.txt: $(HANDOFF_DATABASE) scripts/trunk_report.tcl constraints/ccp_func.sdc | $(HANDOFF_WORK)
	CHECK_ODB=$(HANDOFF_ODB) CORNER=$* openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/trunk_report.tcl \
	  < /dev/null > $(HANDOFF_WORK)/trunk_$*.log 2>&1 || grep -q '^trunk report: FAIL (' $(HANDOFF_WORK)/trunk_$*.log \
	  || $(call handoff_failed,$(HANDOFF_WORK)/trunk_$*.log,$@)
	sed -n '/^trunk report/,/^trunk report: /p' $(HANDOFF_WORK)/trunk_$*.log > $@.part
	grep -q -e '^trunk report: PASS$$' -e '^trunk report: FAIL (' $@.part
	mv $@.part $@

$(HANDOFF_DIR)/ccp_trunk.rpt: $(HANDOFF_WORK)/trunk_slow.txt $(HANDOFF_WORK)/trunk_typical.txt $(HANDOFF_WORK)/trunk_fast.txt \
		| $(HANDOFF_DIR)
	cat $^ > $@.part && mv $@.part $@

# selftest
# The checks of the abstract and of the hand-off SDC must fail on a damaged copy of the views that they passed: an
# abstract whose obstructions are cut around the keep-out and whose VDD pin has left M7, and an SDC whose mesh input
# budget has lost the clock arrival.
HANDOFF_CASES = $(HANDOFF_WORK)/cases

handoff-selftest: $(HANDOFF_DIR)/ccp.lef $(HANDOFF_DIR)/ccp_func_ss.sdc
	mkdir -p $(HANDOFF_CASES)
	tclsh tests/cases/handoff/abstract_damage.tcl $(HANDOFF_DIR)/ccp.lef $(HANDOFF_CASES)/ccp.lef
	if HANDOFF_VIEW=check-lef HANDOFF_LEF=$(HANDOFF_CASES)/ccp.lef $(HANDOFF_OPENROAD) > $(HANDOFF_CASES)/lef.log 2>&1; then \
	  echo "selftest: the abstract check passed on the damaged abstract"; exit 1; fi
	grep '^abstract: ' $(HANDOFF_CASES)/lef.log
	grep -q '^abstract: M3 leaves part of the keep-out open' $(HANDOFF_CASES)/lef.log
	grep -q '^abstract: VDD has [0-9]* shapes off M7' $(HANDOFF_CASES)/lef.log
	sed -f tests/cases/handoff/sdc_raw_budget.sed $(HANDOFF_DIR)/ccp_func_ss.sdc > $(HANDOFF_CASES)/ccp_func_ss.sdc
	! cmp -s $(HANDOFF_DIR)/ccp_func_ss.sdc $(HANDOFF_CASES)/ccp_func_ss.sdc
	if HANDOFF_VIEW=check-sdc HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_DIR)/ccp_ss.spef \
	  HANDOFF_SDC=$(HANDOFF_CASES)/ccp_func_ss.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/slack_func_ss.txt $(HANDOFF_OPENROAD) \
	  > $(HANDOFF_CASES)/sdc.log 2>&1; then echo "selftest: the SDC check passed on the damaged SDC"; exit 1; fi
	grep '^sdc: ' $(HANDOFF_CASES)/sdc.log
	grep -q '^sdc: mesh_rx[a-z]*_flit.* setup slack' $(HANDOFF_CASES)/sdc.log
	@echo "handoff selftest: PASS"
