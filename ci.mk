# checks run on every landing (make ci)

CI_LEVELS := dtl_partition katherine_dtl
CI_LOG := build/ci
comma := ,
CI_CHECKS ?= lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

ci_step = { printf '%s\n' "== $(1)"; if $(2) > $(CI_LOG)/$(1).log 2>&1; then echo "pass $(1)" >> $(CI_LOG)/summary; tail -n 3 $(CI_LOG)/$(1).log; else echo "fail $(1)" >> $(CI_LOG)/summary; tail -n 40 $(CI_LOG)/$(1).log; fi; }

.PHONY: ci ci-function ci-unit ci-flow ci-early ci-checks ci-routed ci-equiv ci-summary

# The flow runs first, because the top's sign-off configuration reads the bump points that
# it writes.
ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG)
	-$(MAKE) --no-print-directory ci-flow ci-function ci-unit ci-early ci-checks ci-routed ci-equiv
	$(MAKE) --no-print-directory ci-summary

ci-function:
	@$(foreach level,$(CI_LEVELS),$(call ci_step,function-$(level),signoff run signoff/$(level).toml --only $(CI_CHECKS) --out build/signoff/ci-$(level) -j 4);)

ci-unit:
	@$(call ci_step,linearizer-unit,bash tests/linearizer/run.sh)

ci-flow:
	@$(call ci_step,flow,$(MAKE) --no-print-directory place gds route eco final)

ci-early:
	@$(foreach level,$(CI_LEVELS),$(call ci_step,early-$(level),signoff run signoff/$(level).toml --early build/$(level)/place.def --out build/signoff/ci-early-$(level) -j 4);)

ci-checks:
	@$(call ci_step,floorplan-checks,$(MAKE) --no-print-directory checks)

# routed levels: router markers, slack, macros, supplies, unrouted nets and constraints
# against the pending list, and cases that must fail
CI_ROUTED := dtl_partition katherine_dtl
ROUTED_CASES := $(sort $(wildcard tests/cases/routed_*.expect))

ci-routed:
	@$(foreach level,$(CI_ROUTED),$(call ci_step,routed-$(level),python3 flow/check_routed.py build/$(level)/reports signoff/pending build/$(level)/final.log eco);)
	@$(foreach case,$(ROUTED_CASES),$(call ci_step,$(notdir $(case:.expect=)),sh -c '! python3 flow/check_routed.py $(case:.expect=) $(case:.expect=)/pending $(case:.expect=)/final.log > $(CI_LOG)/$(notdir $(case:.expect=)).out && cat $(CI_LOG)/$(notdir $(case:.expect=)).out && grep -qF "$$(cat $(case))" $(CI_LOG)/$(notdir $(case:.expect=)).out');)

# equivalence of each level's final netlist with the RTL, and a netlist with a swapped gate
# that must fail
ci-equiv:
	@$(call ci_step,equiv-final,$(MAKE) --no-print-directory equiv-final)
	@$(call ci_step,equiv-final-bad,$(MAKE) --no-print-directory equiv-final-bad)

ci-summary:
	@passed=$$(grep -c '^pass' $(CI_LOG)/summary || true); failed=$$(grep -c '^fail' $(CI_LOG)/summary || true); \
	grep '^fail' $(CI_LOG)/summary || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -gt 0
