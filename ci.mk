# checks run on every landing (make ci)

CI_LEVELS := dtl_partition katherine_dtl
CI_LOG := build/ci
comma := ,
CI_CHECKS ?= lock$(comma)design$(comma)bench$(comma)mutants

ci_step = { printf '%s\n' "== $(1)"; if $(2) > $(CI_LOG)/$(1).log 2>&1; then echo "pass $(1)" >> $(CI_LOG)/summary; tail -n 3 $(CI_LOG)/$(1).log; else echo "fail $(1)" >> $(CI_LOG)/summary; tail -n 40 $(CI_LOG)/$(1).log; fi; }

.PHONY: ci ci-function ci-unit ci-flow ci-early ci-checks ci-routed ci-summary

ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG)
	-$(MAKE) --no-print-directory ci-function ci-unit ci-flow ci-early ci-checks ci-routed
	$(MAKE) --no-print-directory ci-summary

ci-function:
	@$(foreach level,$(CI_LEVELS),$(call ci_step,function-$(level),signoff run signoff/$(level).toml --only $(CI_CHECKS) --out build/signoff/ci-$(level) -j 4);)

ci-unit:
	@$(call ci_step,linearizer-unit,bash tests/linearizer/run.sh)

ci-flow:
	@$(call ci_step,flow,$(MAKE) --no-print-directory place)

ci-early:
	@$(foreach level,$(CI_LEVELS),$(call ci_step,early-$(level),signoff run signoff/$(level).toml --early build/$(level)/place.def --out build/signoff/ci-early-$(level) -j 4);)

ci-checks:
	@$(call ci_step,floorplan-checks,$(MAKE) --no-print-directory checks)

# routed levels: router markers and slack against the pending list, and a
# case that must fail
CI_ROUTED := dtl_partition

ci-routed:
	@$(foreach level,$(CI_ROUTED),$(call ci_step,routed-$(level),python3 flow/check_routed.py build/$(level)/reports signoff/pending);)
	@$(call ci_step,routed-case,sh -c '! python3 flow/check_routed.py tests/cases/routed_negative tests/cases/routed_negative/pending > $(CI_LOG)/routed-case.out && cat $(CI_LOG)/routed-case.out && grep -qF "$$(cat tests/cases/routed_negative.expect)" $(CI_LOG)/routed-case.out')

ci-summary:
	@passed=$$(grep -c '^pass' $(CI_LOG)/summary || true); failed=$$(grep -c '^fail' $(CI_LOG)/summary || true); \
	grep '^fail' $(CI_LOG)/summary || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -gt 0
