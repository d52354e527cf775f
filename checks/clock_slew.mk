# clock slew at every clock pin of each level, in every corner and mode
# Each level's final DEF is extracted once with OpenROAD (flow/common/extract.tcl), as sign-off
# extracts it, and every session reads those parasitics: the layout tool's own extraction
# spreads a long wire over finer segments and reads up to 4 ps less slew at its far end.
OWN_CHECKS += clock_slew
CLOCK_SLEW_LIMIT_PS := 45
clock_slew_keys = $(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(level):$(corner):$(mode))))
clock_slew_macro_lefs_$(PARTITION) = $(MACRO_LEFS)
clock_slew_macro_lefs_$(TOP) = $(MACRO_LEFS) $(call clock_dir,$(PARTITION))/$(PARTITION).lef

# $(1) level, $(2) DEF, $(3) SPEF, $(4) log
clock_slew_extract = FLOW_DIR=flow DEF=$(2) SPEF=$(3) MACRO_LEFS="$(clock_slew_macro_lefs_$(1))" \
  timeout $(CLOCK_SECONDS) $(OPENROAD) flow/common/extract.tcl > $(4) 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(4) | head -n 5; false; }

# $(1) level, $(2) corner, $(3) mode, $(4) DEF, $(5) log, $(6) SPEF
clock_slew_run = $(call clock_session,clock_slew.tcl,$(5),$(1),LEVEL=$(1) CORNER=$(2) MODE=$(3) DEF=$(4) \
  SPEF=$(6) SDC=constraints/$(1)_$(3).sdc)

# $(1) level: its extraction, then a session for each corner and mode
clock_slew_level = { $(call clock_slew_extract,$(1),$(call clock_dir,$(1))/final.def,$(CLOCK_OUT)/slew/extract/$(1).spef,$(CLOCK_OUT)/slew/extract/$(1).log) && \
  $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
  { $(call clock_slew_run,$(1),$(corner),$(mode),$(call clock_dir,$(1))/final.def,$(CLOCK_OUT)/slew/$(1)_$(corner)_$(mode).log,$(CLOCK_OUT)/slew/extract/$(1).spef); };)) }

# $(1) name of a bad case, $(2) its partition DEF, $(3) the DEF whose wiring it has: extraction,
# the session at SS in func, verdict
clock_slew_bad_case = { $(call clock_slew_extract,$(PARTITION),$(3),$(CLOCK_OUT)/slew_bad/$(1).spef,$(CLOCK_OUT)/slew_bad/$(1)_extract.log) && \
  $(call clock_slew_run,$(PARTITION),SS,func,$(2),$(CLOCK_OUT)/slew_bad/$(1).log,$(CLOCK_OUT)/slew_bad/$(1).spef); \
  python3 checks/clock_figures.py clock_slew --max $(CLOCK_SLEW_LIMIT_PS) --expect $(PARTITION):SS:func $(CLOCK_OUT)/slew_bad/$(1).log; }

.PHONY: check-clock_slew check-clock_slew-bad

check-clock_slew:
	@rm -rf $(CLOCK_OUT)/slew
	@mkdir -p $(CLOCK_OUT)/slew/extract
	@$(foreach level,$(LEVELS),$(call clock_slew_level,$(level));)
	@python3 checks/clock_figures.py clock_slew --max $(CLOCK_SLEW_LIMIT_PS) --expect "$(clock_slew_keys)" $(CLOCK_OUT)/slew/*.log

# Two bad inputs: the partition with the buffer that drives the most clock sinks swapped for
# a small one, on the parasitics of its wiring as it stands, and the released partition's layout before the clock slew ECO, whose leaf
# buffer at the end of a 125 um clock wire reads 46.2 ps at SS on OpenROAD's extraction.
check-clock_slew-bad:
	@rm -rf $(CLOCK_OUT)/slew_bad
	@mkdir -p $(CLOCK_OUT)/slew_bad
	@$(call clock_session,clock_case.tcl,$(CLOCK_OUT)/slew_bad/case.log,$(PARTITION),CASE=weak_leaf \
	  DEF=$(call clock_dir,$(PARTITION))/final.def OUTPUT=$(CLOCK_OUT)/slew_bad/weak_leaf.def CLOCK_PORT=core_clk \
	  WEAK_CELL=$(CLOCK_WEAK_CELL))
	@grep 'swapped for' $(CLOCK_OUT)/slew_bad/case.log
	@$(call clock_must_fail,$(call clock_slew_bad_case,weak_leaf,$(CLOCK_OUT)/slew_bad/weak_leaf.def,$(call clock_dir,$(PARTITION))/final.def),$(CLOCK_OUT)/slew_bad/weak_leaf_verdict.out,tests/cases/clock_slew_weak_leaf.expect)
	@$(call clock_must_fail,$(call clock_slew_bad_case,released,$(BUILD)/$(PARTITION)/final.def,$(BUILD)/$(PARTITION)/final.def),$(CLOCK_OUT)/slew_bad/released_verdict.out,tests/cases/clock_slew_released_partition.expect)
