# partition utilization, routed and filled
OWN_CHECKS += utilization
UTILIZATION_RANGE := 61.5 64.5
UTILIZATION_OUT := $(BUILD)/layout_checks/utilization
utilization_run = $(call flow_env,$(PARTITION)) LEVEL=$(PARTITION) DEF=$(1) \
  LOW=$(word 1,$(UTILIZATION_RANGE)) HIGH=$(word 2,$(UTILIZATION_RANGE)) $(OPENROAD) checks/utilization.tcl

.PHONY: check-utilization check-utilization-bad

check-utilization:
	@mkdir -p $(UTILIZATION_OUT)
	@$(call utilization_run,$(call layout,$(PARTITION))/final.def) > $(UTILIZATION_OUT)/final.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Error|cells|taps|macros|fill|core) ' $(UTILIZATION_OUT)/final.log; exit $$status

# the placed partition, before the clock tree, hold buffers and repair (every release has the same)
check-utilization-bad:
	@mkdir -p $(UTILIZATION_OUT)
	! $(call utilization_run,$(BUILD)/$(PARTITION)/place.def) > $(UTILIZATION_OUT)/placed.log 2>&1
	grep -E '^(FAIL|Error)' $(UTILIZATION_OUT)/placed.log
	grep -qF "$$(cat tests/cases/utilization_placed.expect)" $(UTILIZATION_OUT)/placed.log
