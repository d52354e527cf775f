# four-state reset of each level's netlist
# The top runs with the partition's netlist in all six places.
OWN_CHECKS += reset_x
GATESIM_STAGE ?= final
gatesim_stage = $(or $(GATESIM_STAGE_$(1)),$(GATESIM_STAGE))
RESET_X_DIR := $(BUILD)/gatesim/reset_x
RESET_X_CASES := $(sort $(wildcard tests/cases/reset_*.case))

# $(1) level, $(2) run folder, $(3) more options
reset_x_run = python3 checks/reset_x.py prepare --level $(1) --out $(2) --platform $(PLATFORM_DIR) \
    --netlist $(call layout,$(1))/$(call gatesim_stage,$(1)).v \
    --partition-netlist $(call layout,$(PARTITION))/$(call gatesim_stage,$(PARTITION)).v $(3) \
  && { $(call gatesim,$(2),reset_x_tb,); \
    python3 checks/reset_x.py verdict --status $$? $(2)/run.log; }

.PHONY: check-reset_x check-reset_x-bad

check-reset_x:
	@failed=0; \
	$(foreach level,$(LEVELS),echo "$(level) $(call gatesim_stage,$(level))"; $(call reset_x_run,$(level),$(RESET_X_DIR)/$(level)) || failed=1;) \
	exit $$failed

# Each case takes the reset from the flop behind one control output of the
# level that it names, and must fail with its line.
check-reset_x-bad:
	@test -n "$(RESET_X_CASES)" || { echo "FAIL reset_x: no cases in tests/cases"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@for case in $(RESET_X_CASES); do \
	  name=$$(basename $$case .case); \
	  level=$$(sed -n 's/^level //p' $$case); \
	  case $$level in $(PARTITION)|$(TOP)) ;; *) echo "$$case names no level"; exit 1;; esac; \
	  if [ $$level = $(TOP) ]; then \
	    run() { $(call reset_x_run,$(TOP),$(RESET_X_DIR)/$$name,--case $$case); }; \
	  else \
	    run() { $(call reset_x_run,$(PARTITION),$(RESET_X_DIR)/$$name,--case $$case); }; \
	  fi; \
	  if run > $(RESET_X_DIR)/$$name.out 2>&1; then \
	    echo "$$case passed the check, but must fail it"; exit 1; \
	  fi; \
	  if ! grep -qF "$$(cat tests/cases/$$name.expect)" $(RESET_X_DIR)/$$name.out; then \
	    cat $(RESET_X_DIR)/$$name.out; echo "$$case failed without the expected line: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$case fails as expected: $$(grep -m 1 -F "$$(cat tests/cases/$$name.expect)" $(RESET_X_DIR)/$$name.out)"; \
	done
