# own sign-off checks (make signoff)
# Each checks/NAME.mk adds NAME to OWN_CHECKS and defines two targets:
# check-NAME holds the design to its target, and check-NAME-bad runs the same
# check on a bad input and succeeds only if the check fails there with the
# line that its case expects.
# A check that fails while signoff/pending has a row of its name is counted as open, and a
# row under which the check passes fails, as in the sign-off command's own list.
OWN_CHECKS :=
OWN_LOG := $(BUILD)/own
own_pending = grep -qE '^$(1)[[:space:]]' signoff/pending
own_step = { printf '%s\n' "== $(1)"; if $(2) > $(OWN_LOG)/$(1).log 2>&1; then \
    if $(call own_pending,$(1)); then echo "fail $(1)" >> $(OWN_LOG)/summary; \
      echo "FAIL $(1) passes, so its row in signoff/pending must go"; \
    else echo "pass $(1)" >> $(OWN_LOG)/summary; fi; tail -n 3 $(OWN_LOG)/$(1).log; \
  elif $(call own_pending,$(1)); then echo "open $(1)" >> $(OWN_LOG)/summary; tail -n 5 $(OWN_LOG)/$(1).log; \
  else echo "fail $(1)" >> $(OWN_LOG)/summary; tail -n 20 $(OWN_LOG)/$(1).log; fi; }
own_bad_step = { printf '%s\n' "== $(1)"; if $(2) > $(OWN_LOG)/$(1).log 2>&1; then echo "pass $(1)" >> $(OWN_LOG)/summary; \
  tail -n 3 $(OWN_LOG)/$(1).log; else echo "fail $(1)" >> $(OWN_LOG)/summary; tail -n 20 $(OWN_LOG)/$(1).log; fi; }

# file lists
# $(1) check, $(2) kind of list, $(3) files. A list that comes out empty, or that names a file
# that is not there, stops the check before its tools run, since a tool given too few files can
# still pass. Checks that form their lists in Python do the same with checks/file_list.py.
check_files = test -n "$(strip $(3))" || { echo "FAIL $(1): empty $(2) list"; exit 1; }; \
  for file in $(3); do test -f $$file || { echo "FAIL $(1): missing $(2) file $$file"; exit 1; }; done

include $(filter-out checks/checks.mk,$(sort $(wildcard checks/*.mk)))

.PHONY: signoff signoff-runs signoff-verdicts own-checks own-summary

# The whole sign-off runs build what they read first, at the flow's fixed thread counts, and
# run at SIGNOFF_JOBS cores. SIGNOFF_FLAGS passes more options to both runs, such as
# --release or --record.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_INPUTS := $(foreach level,$(LEVELS),$(call layout,$(level))/final.gds $(call layout,$(level))/views.done) \
  $(BUILD)/$(TOP)/bumps.toml $(TOP_SOURCES)
# Each level's run is named by its configuration: at the top, release 1.3's ECO
# (signoff/katherine_dtl_eco_ready.toml) unless TOP_LAYOUT names another release.
signoff_log = $(BUILD)/signoff/$(signoff_name_$(1)).log

# The hand-off views are built beside the whole runs, since their sessions take two threads.
signoff:
	-$(MAKE) --no-print-directory -j 2 signoff-runs handoff-views
	-$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory signoff-verdicts

# whole sign-off runs, one level at a time, the partition first since the top
# reads its verdict
signoff-runs: $(SIGNOFF_INPUTS)
	@mkdir -p $(BUILD)/signoff
	@for name in $(signoff_name_$(PARTITION)) $(signoff_name_$(TOP)); do \
	  echo "== signoff $$name"; \
	  signoff run signoff/$$name.toml --out $(BUILD)/signoff/$$name -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff/$$name.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN)' $(BUILD)/signoff/$$name.log; tail -n 1 $(BUILD)/signoff/$$name.log; \
	done

# Only SIGNOFF PASS at both levels and no failed own check count as signed off.
signoff-verdicts:
	@$(foreach level,$(LEVELS),printf '%s: ' $(signoff_name_$(level)); \
	  tail -n 1 $(call signoff_log,$(level)) 2>/dev/null || echo "no run";)
	@$(MAKE) --no-print-directory own-summary
	@$(foreach level,$(LEVELS),tail -n 1 $(call signoff_log,$(level)) 2>/dev/null | grep -q '^SIGNOFF PASS' || exit 1;)

own-checks:
	rm -rf $(OWN_LOG)
	mkdir -p $(OWN_LOG)
	@$(foreach check,$(OWN_CHECKS),$(call own_step,$(check),$(MAKE) --no-print-directory check-$(check));$(call own_bad_step,$(check)-bad,$(MAKE) --no-print-directory check-$(check)-bad);)
	@$(MAKE) --no-print-directory own-summary

own-summary:
	@passed=$$(grep -c '^pass' $(OWN_LOG)/summary || true); failed=$$(grep -c '^fail' $(OWN_LOG)/summary || true); \
	open=$$(grep -c '^open' $(OWN_LOG)/summary || true); \
	grep -E '^(fail|open)' $(OWN_LOG)/summary || true; \
	echo "own checks: $$passed passed, $$open open, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -gt 0
