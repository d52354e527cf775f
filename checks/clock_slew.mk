# clock slew at every clock pin of each level, in every corner and mode
OWN_CHECKS += clock_slew
CLOCK_SLEW_LIMIT_PS := 45
clock_slew_keys = $(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(level):$(corner):$(mode))))

# $(1) level, $(2) corner, $(3) mode, $(4) DEF, $(5) log
clock_slew_run = $(call clock_session,clock_slew.tcl,$(5),$(1),LEVEL=$(1) CORNER=$(2) MODE=$(3) DEF=$(4) \
  SPEF=$(call clock_dir,$(1))/final_$(2).spef SDC=constraints/$(1)_$(3).sdc)

.PHONY: check-clock_slew check-clock_slew-bad

check-clock_slew:
	@rm -rf $(CLOCK_OUT)/slew
	@mkdir -p $(CLOCK_OUT)/slew
	@$(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	  $(call clock_slew_run,$(level),$(corner),$(mode),$(call clock_dir,$(level))/final.def,$(CLOCK_OUT)/slew/$(level)_$(corner)_$(mode).log);)))
	@python3 checks/clock_figures.py clock_slew --max $(CLOCK_SLEW_LIMIT_PS) --expect "$(clock_slew_keys)" $(CLOCK_OUT)/slew/*.log

# The partition with the buffer that drives the most clock sinks swapped for a small one
check-clock_slew-bad:
	@rm -rf $(CLOCK_OUT)/slew_bad
	@mkdir -p $(CLOCK_OUT)/slew_bad
	@$(call clock_session,clock_case.tcl,$(CLOCK_OUT)/slew_bad/case.log,$(PARTITION),CASE=weak_leaf \
	  DEF=$(call clock_dir,$(PARTITION))/final.def OUTPUT=$(CLOCK_OUT)/slew_bad/weak_leaf.def CLOCK_PORT=core_clk \
	  WEAK_CELL=$(CLOCK_WEAK_CELL))
	@grep 'swapped for' $(CLOCK_OUT)/slew_bad/case.log
	@$(call clock_must_fail,{ $(call clock_slew_run,$(PARTITION),SS,func,$(CLOCK_OUT)/slew_bad/weak_leaf.def,\
	  $(CLOCK_OUT)/slew_bad/slew.log); python3 checks/clock_figures.py clock_slew --max $(CLOCK_SLEW_LIMIT_PS) \
	  --expect $(PARTITION):SS:func $(CLOCK_OUT)/slew_bad/slew.log; },$(CLOCK_OUT)/slew_bad/verdict.out,tests/cases/clock_slew_weak_leaf.expect)
