# share of the core clock trunk on its layers, with the derates in effect
OWN_CHECKS += trunk_layers
TRUNK_SHARE_PCT := 95
trunk_layers_$(PARTITION) := M5 M6
trunk_layers_$(TOP) := M6 M7

# $(1) level, $(2) DEF, $(3) log
trunk_layers_run = $(call clock_session,clock_trunk.tcl,$(3),$(1),LEVEL=$(1) DEF=$(2) TRUNK_CLOCK=core_clk \
  TRUNK_LAYERS="$(trunk_layers_$(1))" SDC_FILES="$(foreach mode,$(CLOCK_MODES),constraints/$(1)_$(mode).sdc)")

.PHONY: check-trunk_layers check-trunk_layers-bad

check-trunk_layers:
	@rm -rf $(CLOCK_OUT)/trunk
	@mkdir -p $(CLOCK_OUT)/trunk
	@$(foreach level,$(LEVELS),$(call trunk_layers_run,$(level),$(call clock_dir,$(level))/final.def,$(CLOCK_OUT)/trunk/$(level).log); \
	  sed -n -e '/^read /d' -e '/^\[WARNING/d' -e '/^The trunk of/,/^figure/p' $(CLOCK_OUT)/trunk/$(level).log;)
	@python3 checks/clock_figures.py trunk_layers --min $(TRUNK_SHARE_PCT) --unit % --expect "$(LEVELS)" $(CLOCK_OUT)/trunk/*.log

# The partition with its longest trunk nets, a tenth of the trunk's wire, moved to M3
check-trunk_layers-bad:
	@rm -rf $(CLOCK_OUT)/trunk_bad
	@mkdir -p $(CLOCK_OUT)/trunk_bad
	@$(call clock_session,clock_case.tcl,$(CLOCK_OUT)/trunk_bad/case.log,$(PARTITION),CASE=trunk_m3 \
	  DEF=$(call clock_dir,$(PARTITION))/final.def OUTPUT=$(CLOCK_OUT)/trunk_bad/trunk_m3.def CLOCK_PORT=core_clk \
	  TRUNK_LAYERS="$(trunk_layers_$(PARTITION))")
	@grep 'moved to M3' $(CLOCK_OUT)/trunk_bad/case.log
	@$(call clock_must_fail,{ $(call trunk_layers_run,$(PARTITION),$(CLOCK_OUT)/trunk_bad/trunk_m3.def,\
	  $(CLOCK_OUT)/trunk_bad/trunk.log); python3 checks/clock_figures.py trunk_layers --min $(TRUNK_SHARE_PCT) --unit % \
	  --expect $(PARTITION) $(CLOCK_OUT)/trunk_bad/trunk.log; },$(CLOCK_OUT)/trunk_bad/verdict.out,tests/cases/trunk_layers_m3.expect)
