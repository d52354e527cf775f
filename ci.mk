# checks run on every landing (make ci)

CI_LEVELS := dtl_partition katherine_dtl
CI_LOG := build/ci
comma := ,
CI_CHECKS ?= lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

ci_step = { printf '%s\n' "== $(1)"; if $(2) > $(CI_LOG)/$(1).log 2>&1; then echo "pass $(1)" >> $(CI_LOG)/summary; tail -n 3 $(CI_LOG)/$(1).log; else echo "fail $(1)" >> $(CI_LOG)/summary; tail -n 40 $(CI_LOG)/$(1).log; fi; }

.PHONY: ci ci-function ci-unit ci-place ci-after-place ci-late ci-early ci-layout ci-checks ci-routed ci-equiv ci-eco
.PHONY: ci-function-eco ci-released ci-summary
.PHONY: $(foreach level,$(CI_LEVELS),ci-function-$(level) ci-early-$(level))

# The partition's function checks and the unit test need no layout, so they run beside the
# flow. The top's sign-off configurations, the ECO's too, read the bump points that its
# placement writes, so their function checks start once both levels are placed and run beside
# the rest of the flow.
# The early runs of both levels then run side by side.
# The top's function checks (its mutants most of all) and the partition's early run are the
# longest steps after placement, so they take 5 cores, the others 3. At most 16 threads run at
# once, for the minutes in which the flow's 8 finish beside the top's 5 and the other function
# checks' 3; beside the early runs 13, beside the ECO stage and the equivalence checks 15.
ci_jobs_$(PARTITION) := 3
ci_jobs_$(TOP) := 5
ci_early_jobs_$(PARTITION) := 5
ci_early_jobs_$(TOP) := 3
# The patched copies of the sources are made first, since several steps below read them at
# once and a copy is made again from nothing.
ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG)
	-$(MAKE) --no-print-directory eco-src eco-header-src eco-ready-src > $(CI_LOG)/sources.log 2>&1
	-$(MAKE) --no-print-directory -O -j 4 ci-function-$(PARTITION) ci-unit ci-layout
	$(MAKE) --no-print-directory ci-summary

ci-function: $(foreach level,$(CI_LEVELS),ci-function-$(level))

$(foreach level,$(CI_LEVELS),ci-function-$(level)):
	@$(call ci_step,function-$(@:ci-function-%=%),signoff run signoff/$(@:ci-function-%=%).toml --only $(CI_CHECKS) --out build/signoff/ci-$(@:ci-function-%=%) -j $(ci_jobs_$(@:ci-function-%=%)))

ci-unit:
	@$(call ci_step,linearizer-unit,bash tests/linearizer/run.sh)
	@$(call ci_step,header-images,$(MAKE) --no-print-directory header-images)
	@$(call ci_step,header-images-bad,$(MAKE) --no-print-directory header-images-bad)
	@$(call ci_step,mask-forward,$(MAKE) --no-print-directory mask-forward)
	@$(call ci_step,mask-forward-bad,$(MAKE) --no-print-directory mask-forward-bad)
	@$(call ci_step,ready-reset-bad,$(MAKE) --no-print-directory ready-reset-bad)
	@$(call ci_step,idle-power-empty-bad,$(call empty_list_bad,idle_power_empty_list,check-idle_power IDLE_POWER_FILES=))

# An own check with its RTL and bench list emptied must stop with the line of its case. The
# released top's sources need no patched copy, so nothing is built beside the flow.
empty_list_bad = { ! $(MAKE) --no-print-directory TOP_LAYOUT=released $(2) > $(CI_LOG)/$(1).log 2>&1 \
  && grep -xF "$$(cat tests/cases/$(1).expect)" $(CI_LOG)/$(1).log; }

ci-layout:
	-$(MAKE) --no-print-directory ci-place
	-$(MAKE) --no-print-directory -O ci-function-$(TOP) ci-function-eco ci-after-place

# Once routed, the checks on the released layouts and their equivalence run one after another,
# beside the ECO stage and its equivalence (8 threads and one).
ci-after-place:
	-$(MAKE) --no-print-directory ci-late
	-$(MAKE) --no-print-directory -O ci-early
	-$(MAKE) --no-print-directory -O -j 2 ci-released ci-eco

ci-released:
	-$(MAKE) --no-print-directory -j 1 ci-checks ci-routed ci-equiv

# both levels placed, and the partition's GDS, which the top's configuration names
ci-place:
	@$(call ci_step,flow-place,$(MAKE) --no-print-directory THREADS=8 place $(BUILD)/$(PARTITION)/final.gds)

ci-late:
	@$(call ci_step,flow,$(MAKE) --no-print-directory THREADS=8 gds route eco final views)

ci-early: $(foreach level,$(CI_LEVELS),ci-early-$(level))

$(foreach level,$(CI_LEVELS),ci-early-$(level)):
	@$(call ci_step,early-$(@:ci-early-%=%),signoff run signoff/$(@:ci-early-%=%).toml --early build/$(@:ci-early-%=%)/place.def --out build/signoff/ci-early-$(@:ci-early-%=%) -j $(ci_early_jobs_$(@:ci-early-%=%)))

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
	@$(call ci_step,equiv-empty-bad,$(MAKE) --no-print-directory equiv-empty-bad)

# releases 1.1 to 1.4
# The lock, design and bench checks of the ECOs' configurations need only the patched sources
# and the bump points, so they run beside the flow like the top's, one after the other. Each
# ECO stage runs on the final database of the layout before it, and its netlist is proved
# equal to its patched RTL (and the netlist before it must fail). Release 1.4's stage moves
# the partition's clock buffers and changes no netlist.
ci-function-eco:
	@$(call ci_step,function-$(TOP)_eco,signoff run signoff/$(TOP)_eco.toml \
	  --only lock$(comma)design$(comma)bench --out build/signoff/ci-$(TOP)_eco -j 3)
	@$(call ci_step,function-$(TOP)_eco_header,signoff run signoff/$(TOP)_eco_header.toml \
	  --only lock$(comma)design$(comma)bench --out build/signoff/ci-$(TOP)_eco_header -j 3)
	@$(call ci_step,function-$(TOP)_eco_ready,signoff run signoff/$(TOP)_eco_ready.toml \
	  --only lock$(comma)design$(comma)bench --out build/signoff/ci-$(TOP)_eco_ready -j 3)

ci-eco:
	@$(call ci_step,eco-mask,$(MAKE) --no-print-directory THREADS=8 eco-mask)
	@$(call ci_step,eco-header,$(MAKE) --no-print-directory THREADS=8 eco-header)
	@$(call ci_step,eco-ready,$(MAKE) --no-print-directory THREADS=8 eco-ready)
	@$(call ci_step,eco-slew,$(MAKE) --no-print-directory THREADS=8 eco-slew)
	@$(call ci_step,equiv-ready,$(MAKE) --no-print-directory equiv-ready)
	@$(call ci_step,equiv-ready-bad,$(MAKE) --no-print-directory equiv-ready-bad)
	@$(call ci_step,equiv-header,$(MAKE) --no-print-directory equiv-header)
	@$(call ci_step,equiv-header-bad,$(MAKE) --no-print-directory equiv-header-bad)
	@$(call ci_step,equiv-eco,$(MAKE) --no-print-directory equiv-eco)
	@$(call ci_step,equiv-eco-bad,$(MAKE) --no-print-directory equiv-eco-bad)

ci-summary:
	@passed=$$(grep -c '^pass' $(CI_LOG)/summary || true); failed=$$(grep -c '^fail' $(CI_LOG)/summary || true); \
	grep '^fail' $(CI_LOG)/summary || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -gt 0
