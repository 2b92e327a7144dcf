CHECKS_RESULTS ?= build/flow/results/asap7/ccp/base
CHECKS_WORK ?= build/checks
CHECKS_OPENROAD = openroad -no_init -exit -threads 2
checks_comma := ,

# latest database of the flow, latest with chains, latest with a clock tree
checks_latest = $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(1))))
CHECKS_ODB ?= $(call checks_latest,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
CHECKS_PLACED ?= $(call checks_latest,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
CHECKS_TREE ?= $(call checks_latest,4_cts.odb 5_route.odb 6_final.odb)

.PHONY: checks gate-share vt-share xcheck scan-shift trunk-report checks-selftest \
	selftest-gate-share selftest-vt-share selftest-xcheck selftest-scan-shift selftest-trunk-report

checks: gate-share vt-share xcheck scan-shift trunk-report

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
	@status=0; for corner in slow fast; do \
	  CHECK_ODB=$(CHECKS_TREE) CORNER=$$corner $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null > $(CHECKS_WORK)/trunk_$$corner.log 2>&1 || status=1; \
	  sed -n '/^trunk report/,/^trunk report: /p' $(CHECKS_WORK)/trunk_$$corner.log | tee -a $(CHECKS_WORK)/trunk_report.txt; \
	done; exit $$status

# selftest
# Each check must pass on the flow's database or the checkout, and fail on its bad input with the failure that the
# input was made to show.
# $(1) the check's command, $(2) its log, $(3) a pattern of the expected failure
expect_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "selftest: the check passed on its bad input"; exit 1; fi; \
	cat $(2); grep -q -e '$(3)' $(2) || { echo "selftest: the failure does not show '$(3)'"; exit 1; }

checks-selftest: selftest-gate-share selftest-vt-share selftest-xcheck selftest-scan-shift selftest-trunk-report
	@echo "checks selftest: PASS"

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

# The bad netlist is an edit of the one that the good run wrote. Both of its faults must show.
selftest-scan-shift: scan-shift
	mkdir -p $(CHECKS_WORK)/scan-bad
	python3 tests/cases/checks/scan_links.py $(CHECKS_WORK)/scan/netlist.v $(CHECKS_WORK)/scan/chains.txt $(CHECKS_WORK)/scan-bad/bad.v
	$(call expect_fail,python3 scripts/scan_shift.py --odb "$(CHECKS_PLACED)" --netlist $(CHECKS_WORK)/scan-bad/bad.v --work $(CHECKS_WORK)/scan-bad/run,$(CHECKS_WORK)/scan-bad/scan.log,^chain 0: .*right: [a-z])
	grep -q '^chain 6: .*right: [a-z]' $(CHECKS_WORK)/scan-bad/scan.log || { echo "selftest: the cut in chain 6 does not show"; exit 1; }

# A placed database has no tree, so the report must fail there. On a database with a tree (the flow's, or a stock
# one built by the case), twelve buffers behind the snoop filter gate must fail the report and move that region's
# mean arrival by 100 ps or more.
selftest-trunk-report:
	mkdir -p $(CHECKS_WORK)/cases
	$(call expect_fail,CHECK_ODB=$(CHECKS_RESULTS)/3_place.odb $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null,$(CHECKS_WORK)/cases/trunk_placed.log,^clock tree not built)
	CASE_IN=$(or $(CHECKS_TREE),$(CHECKS_RESULTS)/3_place.odb) CASE_TREE=$(CHECKS_WORK)/cases/trunk_tree.odb CASE_OUT=$(CHECKS_WORK)/cases/trunk_delay.odb \
		$(CHECKS_OPENROAD) tests/cases/checks/trunk_delay.tcl < /dev/null > $(CHECKS_WORK)/cases/trunk_case.log 2>&1
	CHECK_ODB=$(CHECKS_WORK)/cases/trunk_tree.odb $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null > $(CHECKS_WORK)/cases/trunk_tree.log 2>&1 || true
	$(call expect_fail,CHECK_ODB=$(CHECKS_WORK)/cases/trunk_delay.odb $(CHECKS_OPENROAD) scripts/trunk_report.tcl < /dev/null,$(CHECKS_WORK)/cases/trunk_delay.log,^trunk report: FAIL)
	awk '$$1 == "core_clk" && $$2 == "sf" { mean[FILENAME] = $$8 } END { good = mean[ARGV[1]]; bad = mean[ARGV[2]]; \
		printf "sf mean arrival %s ps, %s ps with the delay\n", good, bad; exit !(good != "" && bad != "" && bad - good >= 100) }' \
		$(CHECKS_WORK)/cases/trunk_tree.log $(CHECKS_WORK)/cases/trunk_delay.log
