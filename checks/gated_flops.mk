# flops behind clock gates, each level
OWN_CHECKS += gated_flops
GATED_FLOPS_LIMIT := 95
GATED_FLOPS_OUT := $(BUILD)/layout_checks/gated_flops
gated_flops_run = $(call flow_env,$(1)) LEVEL=$(1) NETLIST=$(2) LIMIT=$(GATED_FLOPS_LIMIT) $(OPENROAD) checks/gated_flops.tcl

.PHONY: check-gated_flops check-gated_flops-bad

check-gated_flops:
	@mkdir -p $(GATED_FLOPS_OUT)
	@status=0; $(foreach level,$(LEVELS), \
	  $(call gated_flops_run,$(level),$(call layout,$(level))/final.v) > $(GATED_FLOPS_OUT)/$(level).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error|[0-9]+ flops)' $(GATED_FLOPS_OUT)/$(level).log || { echo "FAIL gated flops of $(level) unread"; status=1; };) \
	exit $$status

# every clock gate of the routed partition bypassed
check-gated_flops-bad:
	@mkdir -p $(GATED_FLOPS_OUT)
	$(call flow_env,$(PARTITION)) LEVEL=$(PARTITION) NETLIST=$(call layout,$(PARTITION))/final.v OUT=$(GATED_FLOPS_OUT)/bypassed.v \
	  $(OPENROAD) tests/cases/gated_flops_bypass.tcl > $(GATED_FLOPS_OUT)/bypass.log 2>&1
	! $(call gated_flops_run,$(PARTITION),$(GATED_FLOPS_OUT)/bypassed.v) > $(GATED_FLOPS_OUT)/bypassed.log 2>&1
	grep -E '^(FAIL|Error)' $(GATED_FLOPS_OUT)/bypassed.log
	grep -qF "$$(cat tests/cases/gated_flops_bypass.expect)" $(GATED_FLOPS_OUT)/bypassed.log
