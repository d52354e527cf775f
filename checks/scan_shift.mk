# scan shift through every chain of each level's netlist
# The top runs with the partition's netlist in all six places, since each of
# its first six chains passes the eight chains of one partition.
OWN_CHECKS += scan_shift
GATESIM_STAGE ?= final
gatesim_stage = $(or $(GATESIM_STAGE_$(1)),$(GATESIM_STAGE))
SCAN_SHIFT_DIR := $(BUILD)/gatesim/scan_shift
SCAN_SHIFT_CASES := $(sort $(wildcard tests/cases/scan_*.case))

# $(1) level, $(2) run folder, $(3) more options
scan_shift_run = python3 checks/scan_shift.py prepare --level $(1) --out $(2) --platform $(PLATFORM_DIR) \
    --netlist $(call layout,$(1))/$(call gatesim_stage,$(1)).v --chains $(call layout,$(1))/$(call gatesim_stage,$(1)).chains \
    --partition-netlist $(call layout,$(PARTITION))/$(call gatesim_stage,$(PARTITION)).v \
    --partition-chains $(call layout,$(PARTITION))/$(call gatesim_stage,$(PARTITION)).chains $(3) \
  && { $(call gatesim,$(2),scan_shift_tb,+chains=chains.txt); \
    python3 checks/scan_shift.py verdict --status $$? $(2)/run.log; }

.PHONY: check-scan_shift check-scan_shift-bad

check-scan_shift:
	@failed=0; \
	$(foreach level,$(LEVELS),echo "$(level) $(call gatesim_stage,$(level))"; $(call scan_shift_run,$(level),$(SCAN_SHIFT_DIR)/$(level)) || failed=1;) \
	exit $$failed

# Each case damages the chains of the level that it names and must fail with
# its line.
check-scan_shift-bad:
	@test -n "$(SCAN_SHIFT_CASES)" || { echo "FAIL scan_shift: no cases in tests/cases"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	@for case in $(SCAN_SHIFT_CASES); do \
	  name=$$(basename $$case .case); \
	  level=$$(sed -n 's/^level //p' $$case); \
	  case $$level in $(PARTITION)|$(TOP)) ;; *) echo "$$case names no level"; exit 1;; esac; \
	  if [ $$level = $(TOP) ]; then \
	    run() { $(call scan_shift_run,$(TOP),$(SCAN_SHIFT_DIR)/$$name,--case $$case); }; \
	  else \
	    run() { $(call scan_shift_run,$(PARTITION),$(SCAN_SHIFT_DIR)/$$name,--case $$case); }; \
	  fi; \
	  if run > $(SCAN_SHIFT_DIR)/$$name.out 2>&1; then \
	    echo "$$case passed the check, but must fail it"; exit 1; \
	  fi; \
	  if ! grep -qF "$$(cat tests/cases/$$name.expect)" $(SCAN_SHIFT_DIR)/$$name.out; then \
	    cat $(SCAN_SHIFT_DIR)/$$name.out; echo "$$case failed without the expected line: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$case fails as expected: $$(grep -m 1 -F "$$(cat tests/cases/$$name.expect)" $(SCAN_SHIFT_DIR)/$$name.out)"; \
	done
