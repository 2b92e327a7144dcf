CHECKS_RESULTS ?= $(BUILD)/flow/results/asap7/ccp/base
CHECKS_WORK ?= $(BUILD)/checks
CHECKS_OPENROAD = openroad -no_init -exit -threads 2
checks_comma := ,

# latest database of the flow, latest with chains, latest with a clock tree
checks_latest = $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(1))))
CHECKS_ODB ?= $(call checks_latest,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
CHECKS_PLACED ?= $(call checks_latest,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
CHECKS_TREE ?= $(call checks_latest,4_cts.odb 5_route.odb 6_final.odb)

# extracted parasitics of CHECKS_TREE, one SPEF for each corner (SS.spef, TT.spef, FF.spef), such as sign-off's own.
# Without them a routed database is extracted in each session and a placed one is estimated.
CHECKS_SPEF ?=
checks_spef = $(if $(CHECKS_SPEF),$(CHECKS_SPEF)/$(1).spef)

.PHONY: checks gate-share vt-share xcheck scan-shift trunk-report enable-slack hold-classes checks-selftest \
	checks-selftest-rtl checks-selftest-placed selftest-gate-share selftest-vt-share selftest-xcheck selftest-scan-shift \
	selftest-scan-bad selftest-trunk-report selftest-trunk-placed selftest-trunk-case selftest-trunk-tree selftest-trunk-limits \
	selftest-trunk-delay selftest-enable-slack selftest-enable-start selftest-enable-delay selftest-hold-classes

checks: gate-share vt-share xcheck scan-shift trunk-report enable-slack

gate-share:
	CHECK_ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/gate_share.tcl < /dev/null

vt-share:
	CHECK_ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/vt_share.tcl < /dev/null

xcheck:
	XCHECK_WORK=$(CHECKS_WORK)/xcheck bash scripts/xcheck.sh

scan-shift:
	python3 scripts/scan_shift.py --odb "$(CHECKS_PLACED)" --work $(CHECKS_WORK)/scan

# one session for each corner, and the report without the tool's own lines
trunk-report:
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/trunk_report.txt
	@status=0; for corner in slow typical fast; do \
	  CHECK_ODB=$(CHECKS_TREE) CORNER=$$corner $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null > $(CHECKS_WORK)/trunk_$$corner.log 2>&1 || status=1; \
	  sed -n '/^trunk report/,/^trunk report: /p' $(CHECKS_WORK)/trunk_$$corner.log | tee -a $(CHECKS_WORK)/trunk_report.txt; \
	done; exit $$status

# sequential views for the timing checks
# The kit's clock gates pass no rising edge while SE is held at 1, so in shift the registers behind them would go
# untimed. These copies drop the condition of that arc in every ICG cell, which is how sign-off times them.
CHECKS_NLDM = /opt/orfs/flow/platforms/asap7/lib/NLDM
CHECKS_LIBERTY = $(CHECKS_WORK)/liberty
CHECKS_SEQ = $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS TT FF,$(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(CHECKS_LIBERTY)/%.lib: $(CHECKS_NLDM)/%.lib
	@mkdir -p $(@D)
	awk '/^ *cell \(ICG/ { cells++; gate = 1 } gate && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { gate = 0; dropped++; next } { print } \
	  END { if (cells == 0 || dropped != cells) { print "ICG arcs: " dropped " of " cells " changed" > "/dev/stderr"; exit 1 } }' $< > $@.part
	mv $@.part $@

# enable slack of the six regional gates, the two modes of a corner side by side
CHECKS_ENABLE = $(CHECKS_WORK)/enable
checks_enable_run = CHECK_ODB=$(1) CHECK_MODE=$(2) CORNER=$(3) CHECK_SPEF=$(4) CHECK_LIBERTY=$(CHECKS_LIBERTY) \
	$(CHECKS_OPENROAD) scripts/enable_slack.tcl < /dev/null

enable-slack: $(CHECKS_SEQ)
	@mkdir -p $(CHECKS_ENABLE)
	@status=0; for corner in SS TT FF; do \
	  jobs=; \
	  for mode in func shift; do \
	    $(call checks_enable_run,$(CHECKS_TREE),$$mode,$$corner,$(call checks_spef,$$corner)) > $(CHECKS_ENABLE)/$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	done; \
	logs=$$(for corner in SS TT FF; do for mode in func shift; do echo $(CHECKS_ENABLE)/$${mode}_$$corner.log; done; done); \
	{ grep -h '^enable slack for' $$logs; grep -h -m1 '^gate ' $$logs | head -1; \
	  grep -hE '^(mesh|engine|sf|lc|bridge|fab) +(func|shift) ' $$logs; grep -h '^enable slack: FAIL' $$logs; } > $(CHECKS_WORK)/enable_slack.txt; \
	rows=$$(grep -cE '^(mesh|engine|sf|lc|bridge|fab) +(func|shift) +(SS|TT|FF) +-?[0-9.]+ +-?[0-9.]+ ' $(CHECKS_WORK)/enable_slack.txt); \
	if [ $$status -eq 0 ] && [ $$rows -eq 36 ]; then echo "enable slack: PASS (6 gates, 2 modes, 3 corners)"; \
	else echo "enable slack: FAIL ($$rows of 36 gate, mode and corner rows with both slacks)"; status=1; fi >> $(CHECKS_WORK)/enable_slack.txt; \
	cat $(CHECKS_WORK)/enable_slack.txt; exit $$status

# hold misses by class on a database with a tree, with the flow's SDC and each sign-off mode's, slow and fast side by side
CHECKS_HOLD_SDC ?= constraints/ccp_flow.sdc constraints/ccp_func.sdc constraints/ccp_shift.sdc
CHECKS_HOLD_CORNERS ?= SS FF
CHECKS_HOLD = $(CHECKS_WORK)/hold
checks_hold_run = CHECK_ODB=$(1) CHECK_SDC=$(2) CORNER=$(3) CHECK_SPEF=$(4) CHECK_LIBERTY=$(CHECKS_LIBERTY) \
	$(CHECKS_OPENROAD) scripts/hold_classes.tcl < /dev/null

hold-classes: $(CHECKS_SEQ)
	@mkdir -p $(CHECKS_HOLD)
	@rm -f $(CHECKS_WORK)/hold_classes.txt
	@status=0; for sdc in $(CHECKS_HOLD_SDC); do \
	  jobs=; \
	  for corner in $(CHECKS_HOLD_CORNERS); do \
	    $(call checks_hold_run,$(CHECKS_TREE),$$sdc,$$corner,$(call checks_spef,$$corner)) > $(CHECKS_HOLD)/$$(basename $$sdc .sdc)_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for corner in $(CHECKS_HOLD_CORNERS); do \
	    sed -n '/^hold classes for/,/^hold classes: /p; /^hold classes: FAIL/p' $(CHECKS_HOLD)/$$(basename $$sdc .sdc)_$$corner.log; echo; \
	  done | tee -a $(CHECKS_WORK)/hold_classes.txt; \
	done; exit $$status

# selftest
# Each check must pass on the flow's database or the checkout, and fail on its bad input with the failure that the
# input was made to show.
# $(1) the check's command, $(2) its log, $(3) a pattern of the expected failure
expect_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "selftest: the check passed on its bad input"; exit 1; fi; \
	cat $(2); grep -q -e '$(3)' $(2) || { echo "selftest: the failure does not show '$(3)'"; exit 1; }

# The RTL half needs no database, so CI runs it beside the flow. The placed half lists the scan shift selftest first
# because its two simulations take longest, and the selftests that make more than one openroad run are split so that
# make runs those in parallel.
checks-selftest: checks-selftest-rtl checks-selftest-placed
	@echo "checks selftest: PASS"

checks-selftest-rtl: selftest-xcheck $(CHECKS_SEQ)
	@echo "checks selftest on the RTL: PASS"

checks-selftest-placed: selftest-scan-shift selftest-trunk-report selftest-enable-slack selftest-hold-classes \
	selftest-gate-share selftest-vt-share
	@echo "checks selftest on the placed design: PASS"

selftest-gate-share: gate-share
	mkdir -p $(CHECKS_WORK)/cases
	CASE_IN=$(CHECKS_ODB) CASE_OUT=$(CHECKS_WORK)/cases/gate_bypass.odb $(CHECKS_OPENROAD) tests/cases/checks/gate_bypass.tcl < /dev/null
	$(call expect_fail,CHECK_ODB=$(CHECKS_WORK)/cases/gate_bypass.odb $(CHECKS_OPENROAD) scripts/gate_share.tcl < /dev/null,$(CHECKS_WORK)/cases/gate_bypass.log,^engine .* 0 flops behind)

selftest-vt-share: vt-share
	mkdir -p $(CHECKS_WORK)/cases
	CASE_IN=$(CHECKS_ODB) CASE_OUT=$(CHECKS_WORK)/cases/vt_swap.odb $(CHECKS_OPENROAD) tests/cases/checks/vt_swap.tcl < /dev/null
	$(call expect_fail,CHECK_ODB=$(CHECKS_WORK)/cases/vt_swap.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl < /dev/null,$(CHECKS_WORK)/cases/vt_swap.log,^vt share: FAIL)

selftest-xcheck: xcheck
	rm -rf $(CHECKS_WORK)/xcheck-bad
	mkdir -p $(CHECKS_WORK)/xcheck-bad
	cp -r rtl $(CHECKS_WORK)/xcheck-bad/
	sed -i -f tests/cases/checks/xcheck_no_reset.sed $(CHECKS_WORK)/xcheck-bad/rtl/ccp_fabric_port.sv
	! cmp -s rtl/ccp_fabric_port.sv $(CHECKS_WORK)/xcheck-bad/rtl/ccp_fabric_port.sv
	$(call expect_fail,XCHECK_WORK=$(CHECKS_WORK)/xcheck-bad/work bash scripts/xcheck.sh $(CHECKS_WORK)/xcheck-bad,$(CHECKS_WORK)/xcheck-bad/xcheck.log,^fab_rsp_valid .* unknown$(checks_comma) first)

# The bad netlist is an edit of the chains and netlist that scan_chains.tcl writes from the same database as the
# check's own run, so the two simulations need not wait for each other. Both of its faults must show.
CHECKS_SCAN_BAD = $(CHECKS_WORK)/scan-bad

selftest-scan-shift: scan-shift selftest-scan-bad

selftest-scan-bad:
	mkdir -p $(CHECKS_SCAN_BAD)/source
	rm -f $(CHECKS_SCAN_BAD)/source/chains.txt $(CHECKS_SCAN_BAD)/source/netlist.v $(CHECKS_SCAN_BAD)/bad.v
	SCAN_ODB="$(CHECKS_PLACED)" SCAN_OUT=$(CHECKS_SCAN_BAD)/source openroad -no_init -exit -threads 1 scripts/scan_chains.tcl \
		< /dev/null > $(CHECKS_SCAN_BAD)/source/chains.log 2>&1 || { cat $(CHECKS_SCAN_BAD)/source/chains.log; exit 1; }
	python3 tests/cases/checks/scan_links.py $(CHECKS_SCAN_BAD)/source/netlist.v $(CHECKS_SCAN_BAD)/source/chains.txt $(CHECKS_SCAN_BAD)/bad.v
	$(call expect_fail,python3 scripts/scan_shift.py --odb "$(CHECKS_PLACED)" --netlist $(CHECKS_SCAN_BAD)/bad.v --work $(CHECKS_SCAN_BAD)/run,$(CHECKS_SCAN_BAD)/scan.log,^chain 0: .*right: [a-z])
	grep -q '^chain 6: .*right: [a-z]' $(CHECKS_SCAN_BAD)/scan.log || { echo "selftest: the cut in chain 6 does not show"; exit 1; }

# A placed database has no tree, so the report must fail there. The case's tree (the flow's, or a stock one built
# by the case) is reported at the specification's limits first, and the larger insertion and skew of its two clocks,
# raised by 1 ps, become the limits of the next two reports. At those limits the tree must pass, and the copy with
# twelve buffers behind the snoop filter gate must fail on core_clk insertion and move that region's mean arrival by
# 100 ps or more. A FAIL at the specification's limits alone would show nothing, because the stock tree misses them.
selftest-trunk-report: selftest-trunk-placed selftest-trunk-limits selftest-trunk-delay
	awk '$$1 == "core_clk" && $$2 == "sf" { mean[FILENAME] = $$8 } END { good = mean[ARGV[1]]; bad = mean[ARGV[2]]; \
		printf "sf mean arrival %s ps, %s ps with the delay\n", good, bad; exit !(good != "" && bad != "" && bad - good >= 100) }' \
		$(CHECKS_WORK)/cases/trunk_tree.log $(CHECKS_WORK)/cases/trunk_delay.log

selftest-trunk-placed:
	mkdir -p $(CHECKS_WORK)/cases
	$(call expect_fail,CHECK_ODB=$(CHECKS_RESULTS)/3_place.odb $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null,$(CHECKS_WORK)/cases/trunk_placed.log,^clock tree not built)

selftest-trunk-case:
	mkdir -p $(CHECKS_WORK)/cases
	rm -f $(addprefix $(CHECKS_WORK)/cases/,trunk_tree.odb trunk_delay.odb trunk_tree.log trunk_limits.txt trunk_limits.log trunk_delay.log)
	CASE_IN=$(or $(CHECKS_TREE),$(CHECKS_RESULTS)/3_place.odb) CASE_TREE=$(CHECKS_WORK)/cases/trunk_tree.odb CASE_OUT=$(CHECKS_WORK)/cases/trunk_delay.odb \
		$(CHECKS_OPENROAD) tests/cases/checks/trunk_delay.tcl < /dev/null > $(CHECKS_WORK)/cases/trunk_case.log 2>&1

selftest-trunk-tree: selftest-trunk-case
	CHECK_ODB=$(CHECKS_WORK)/cases/trunk_tree.odb $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null > $(CHECKS_WORK)/cases/trunk_tree.log 2>&1 || true
	awk '$$1 ~ /^(core|fab)_clk:$$/ && $$2 == "insertion" && $$3 ~ /^[0-9.]+$$/ && $$7 == "skew" && $$8 ~ /^[0-9.]+$$/ \
		{ clocks++; if ($$3 > insertion) insertion = $$3; if ($$8 > skew) skew = $$8 } \
		END { if (clocks != 2) { print "selftest: " clocks + 0 " of 2 clocks reported on the tree" > "/dev/stderr"; exit 1 } \
		printf "%.1f %.1f\n", insertion + 1, skew + 1 }' $(CHECKS_WORK)/cases/trunk_tree.log > $(CHECKS_WORK)/cases/trunk_limits.txt || \
		{ cat $(CHECKS_WORK)/cases/trunk_tree.log; exit 1; }

selftest-trunk-limits: selftest-trunk-tree
	read insertion skew < $(CHECKS_WORK)/cases/trunk_limits.txt; \
	CHECK_INSERTION_LIMIT=$$insertion CHECK_SKEW_LIMIT=$$skew CHECK_ODB=$(CHECKS_WORK)/cases/trunk_tree.odb \
		$(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null > $(CHECKS_WORK)/cases/trunk_limits.log 2>&1 || \
		{ cat $(CHECKS_WORK)/cases/trunk_limits.log; echo "selftest: the tree fails at its own figures"; exit 1; }

selftest-trunk-delay: selftest-trunk-tree
	read insertion skew < $(CHECKS_WORK)/cases/trunk_limits.txt; \
	$(call expect_fail,CHECK_INSERTION_LIMIT=$$insertion CHECK_SKEW_LIMIT=$$skew CHECK_ODB=$(CHECKS_WORK)/cases/trunk_delay.odb \
		$(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null,$(CHECKS_WORK)/cases/trunk_delay.log,^trunk report: FAIL (core_clk insertion\($(checks_comma) core_clk skew\)\?)$$)

# One mode and corner only. The database that the case starts from must pass, and the case, with the bridge enable
# behind a chain of delay cells and the fab enable cut from its register, must fail on both. The two runs are
# independent.
checks_enable_start = $(or $(CHECKS_TREE),$(CHECKS_PLACED))

selftest-enable-slack: selftest-enable-start selftest-enable-delay

selftest-enable-start: $(CHECKS_SEQ)
	mkdir -p $(CHECKS_WORK)/cases
	$(call checks_enable_run,$(checks_enable_start),func,SS,) > $(CHECKS_WORK)/cases/enable_good.log 2>&1 || \
		{ cat $(CHECKS_WORK)/cases/enable_good.log; echo "selftest: the check failed on the database that the case starts from"; exit 1; }

selftest-enable-delay: $(CHECKS_SEQ)
	mkdir -p $(CHECKS_WORK)/cases
	CASE_IN=$(checks_enable_start) CASE_OUT=$(CHECKS_WORK)/cases/enable_delay.odb \
		$(CHECKS_OPENROAD) tests/cases/checks/enable_delay.tcl < /dev/null > $(CHECKS_WORK)/cases/enable_case.log 2>&1
	$(call expect_fail,$(call checks_enable_run,$(CHECKS_WORK)/cases/enable_delay.odb,func,SS,),$(CHECKS_WORK)/cases/enable_delay.log,^enable slack: FAIL .*bridge setup -[0-9.]* ps)
	grep -q '^enable slack: FAIL .*fab setup not found, fab hold not found' $(CHECKS_WORK)/cases/enable_delay.log || \
		{ echo "selftest: the unconstrained fab enable does not show"; exit 1; }

# a placed database has no tree, so the classes must not be reported there
selftest-hold-classes: $(CHECKS_SEQ)
	mkdir -p $(CHECKS_WORK)/cases
	$(call expect_fail,$(call checks_hold_run,$(CHECKS_RESULTS)/3_place.odb,constraints/ccp_flow.sdc,SS,),$(CHECKS_WORK)/cases/hold_placed.log,^hold classes: FAIL .clock tree not built)
