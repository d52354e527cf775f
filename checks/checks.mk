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

include $(filter-out checks/checks.mk,$(sort $(wildcard checks/*.mk)))

.PHONY: signoff signoff-runs own-checks own-summary

signoff:
	-$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory own-checks

# whole sign-off runs, one level at a time, the partition first since the top
# reads its verdict
signoff-runs:
	signoff run signoff/$(PARTITION).toml --out build/signoff/$(PARTITION) -j 4 || true
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j 4 || true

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
