# floorplan targets on the final layouts
# The floorplan check of the placed levels runs unchanged on each final DEF, at
# its routed utilization window.
OWN_CHECKS += floorplan
FLOORPLAN_OUT := $(BUILD)/layout_checks/floorplan
floorplan_run = $(call flow_env,$(1)) LEVEL=$(1) STAGE=route DEF=$(2) $(OPENROAD) flow/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	@mkdir -p $(FLOORPLAN_OUT)
	@status=0; $(foreach level,$(LEVELS), \
	  $(call floorplan_run,$(level),$(call layout,$(level))/final.def) > $(FLOORPLAN_OUT)/$(level).log 2>&1 || status=1; \
	  grep -E '^(FAIL|Error)' $(FLOORPLAN_OUT)/$(level).log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed' $(FLOORPLAN_OUT)/$(level).log || { echo "FAIL floorplan of $(level) unread"; status=1; };) \
	exit $$status

# the partition with beat_valid moved to the north edge, and the final top
# with partitions 2 and 3 traded
check-floorplan-bad:
	@mkdir -p $(FLOORPLAN_OUT)
	! $(call floorplan_run,$(PARTITION),tests/cases/floorplan_pin_edge.def) > $(FLOORPLAN_OUT)/pin_edge.log 2>&1
	grep -E '^(FAIL|Error)' $(FLOORPLAN_OUT)/pin_edge.log
	grep -qF "$$(cat tests/cases/floorplan_pin_edge.expect)" $(FLOORPLAN_OUT)/pin_edge.log
	python3 tests/cases/partition_order.py $(call layout,$(TOP))/final.def $(FLOORPLAN_OUT)/order.def
	! $(call floorplan_run,$(TOP),$(FLOORPLAN_OUT)/order.def) > $(FLOORPLAN_OUT)/order.log 2>&1
	grep -E '^(FAIL|Error)' $(FLOORPLAN_OUT)/order.log
	grep -qF "$$(cat tests/cases/partition_order.expect)" $(FLOORPLAN_OUT)/order.log
	rm $(FLOORPLAN_OUT)/order.def
