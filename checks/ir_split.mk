# static drop shared between the levels, from the sign-off runs
OWN_CHECKS += ir_split
IR_SPLIT_PARTITION := 0.75
IR_SPLIT_TOP := 1.75
IR_SPLIT_TOTAL := 2.5

.PHONY: check-ir_split check-ir_split-bad

check-ir_split:
	python3 checks/ir_split.py --total $(IR_SPLIT_TOTAL) \
	  --level $(PARTITION) $(BUILD)/signoff/$(signoff_name_$(PARTITION))/report.json $(IR_SPLIT_PARTITION) \
	  --level $(TOP) $(BUILD)/signoff/$(signoff_name_$(TOP))/report.json $(IR_SPLIT_TOP)

# a top report over its share
check-ir_split-bad:
	@mkdir -p $(BUILD)/layout_checks/ir_split
	! python3 checks/ir_split.py --total $(IR_SPLIT_TOTAL) \
	  --level $(PARTITION) $(BUILD)/signoff/$(signoff_name_$(PARTITION))/report.json $(IR_SPLIT_PARTITION) \
	  --level $(TOP) tests/cases/ir_split_top_over.json $(IR_SPLIT_TOP) > $(BUILD)/layout_checks/ir_split/over.log
	cat $(BUILD)/layout_checks/ir_split/over.log
	grep -qF "$$(cat tests/cases/ir_split_top_over.expect)" $(BUILD)/layout_checks/ir_split/over.log
