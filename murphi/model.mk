# rumur from its Debian package, run outside CI
MODEL_DIR := build/model
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

# configurations that must pass
model_runs := messages_two_lines messages_three_lines pipeline_two_lines pipeline_three_lines

messages_two_lines.src := murphi/ccp_messages.m
messages_two_lines.set :=

messages_three_lines.src := murphi/ccp_messages.m
messages_three_lines.set := LINES=3 FAB_IDS=1 OUT_DEPTH=1 FAB_RESET=false FAB_STORES=false READ_ONCE=false \
  FULL_WRITES=false DIRTY_PASS=false

pipeline_two_lines.src := murphi/ccp_pipeline.m
pipeline_two_lines.set :=

pipeline_three_lines.src := murphi/ccp_pipeline.m
pipeline_three_lines.set := LINES=3 SNOOPS=false

# each restored fault must fail with its own message, on one thread so the first failure is fixed
model_faults := messages_fault_1 messages_fault_2 messages_fault_3 messages_fault_4 messages_fault_5 \
  messages_fault_6 pipeline_fault_1 pipeline_fault_2 pipeline_fault_3 pipeline_fault_4

messages_fault_1.src := murphi/ccp_messages.m
messages_fault_1.set := FAULT=1
messages_fault_1.expect := invariant "no stale shared read data without an invalidation behind it" failed

messages_fault_2.src := murphi/ccp_messages.m
messages_fault_2.set := FAULT=2
messages_fault_2.expect := invariant "one dirty copy" failed

messages_fault_3.src := murphi/ccp_messages.m
messages_fault_3.set := FAULT=3
messages_fault_3.expect := invariant "every cached copy holds the latest data" failed

messages_fault_4.src := murphi/ccp_messages.m
messages_fault_4.set := FAULT=4
messages_fault_4.expect := invariant "no stale shared read data without an invalidation behind it" failed

messages_fault_5.src := murphi/ccp_messages.m
messages_fault_5.set := FAULT=5
messages_fault_5.expect := invariant "one writer" failed

messages_fault_6.src := murphi/ccp_messages.m
messages_fault_6.set := FAULT=6
messages_fault_6.expect := read data for an id not in use

# deadlock detection is off here, because a lost wake-up deadlock is found before the tag damage
pipeline_fault_1.src := murphi/ccp_pipeline.m
pipeline_fault_1.set := FAULT=1
pipeline_fault_1.flags := --deadlock-detection off
pipeline_fault_1.expect := invariant "cache and filter tags agree" failed

pipeline_fault_2.src := murphi/ccp_pipeline.m
pipeline_fault_2.set := FAULT=2
pipeline_fault_2.expect := invariant "a held way keeps its line" failed

pipeline_fault_3.src := murphi/ccp_pipeline.m
pipeline_fault_3.set := FAULT=3
pipeline_fault_3.expect := invariant "every fabric copy is recorded or being invalidated" failed

pipeline_fault_4.src := murphi/ccp_pipeline.m
pipeline_fault_4.set := FAULT=4
pipeline_fault_4.expect := invariant "the home knows what the port holds" failed

# a setting NAME=VALUE rewrites the line "  NAME: ...;" of the model, and must be found afterwards
model_sed = -e '' $(foreach s,$(1),-e 's/^  $(firstword $(subst =, ,$(s))): .*;/  $(subst =,: ,$(s));/')
model_found = $(foreach s,$(1),grep -qx '  $(subst =,: ,$(s));' $(2) &&) true

define model_build
sed $(call model_sed,$($(1).set)) $($(1).src) > $(MODEL_DIR)/$(1).m
$(call model_found,$($(1).set),$(MODEL_DIR)/$(1).m)
rumur --threads $(2) $($(1).flags) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
endef

define model_pass
@echo "model $(1)"
$(call model_build,$(1),$(MODEL_THREADS))
timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || { tail -60 $(MODEL_DIR)/$(1).log; exit 1; }
grep -q 'No error found' $(MODEL_DIR)/$(1).log
@grep 'states,' $(MODEL_DIR)/$(1).log

endef

define model_fail
@echo "model $(1), expected to fail"
$(call model_build,$(1),1)
! timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
grep -qF '$($(1).expect)' $(MODEL_DIR)/$(1).log

endef

.PHONY: model
model:
	mkdir -p $(MODEL_DIR)
	$(foreach r,$(model_runs),$(call model_pass,$(r)))
	$(foreach r,$(model_faults),$(call model_fail,$(r)))
