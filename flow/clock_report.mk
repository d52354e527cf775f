# clock trunk and derate report of both levels, for the hand-off
# Each mode and corner of a level is one timer session on the final layout and its parasitics,
# read from the level's final layout folder, or from CLOCK_REPORT_INPUT/<level> where that is
# set. The session at SS in the functional mode also measures the clock trees. Trunk layers and the target share are those of the trunk_layers check.
CLOCK_REPORT_INPUT ?=
clock_report_dir = $(if $(CLOCK_REPORT_INPUT),$(CLOCK_REPORT_INPUT)/$(1),$(call layout,$(1)))
CLOCK_REPORT_OUT := $(BUILD)/clock_report
CLOCK_REPORT_CORNERS := SS TT FF
CLOCK_REPORT_MODES := func idle shift
CLOCK_REPORT_SECONDS := 1200
CLOCK_REPORT_TOOL = timeout $(CLOCK_REPORT_SECONDS) $(CLOCK_CHECK_TOOL)
CLOCK_REPORT_SCRIPTS := checks/clock_report.tcl checks/clock_common.tcl flow/common/kit.tcl
clock_report_file = $(BUILD)/handoff/$(1)/clock_report.txt

# The top reads the partition's abstract and the timing view of each corner.
clock_report_views_$(PARTITION) :=
clock_report_views_$(TOP) = $(call clock_report_dir,$(PARTITION))/$(PARTITION).lef \
  $(call clock_report_dir,$(PARTITION))/$(PARTITION)_$(1).lib
clock_report_env_$(PARTITION) :=
clock_report_env_$(TOP) = MACRO_LEFS="$(MACRO_LEFS) $(call clock_report_dir,$(PARTITION))/$(PARTITION).lef" \
  LIBS_$(1)="$(LIBS_$(1)) $(call clock_report_dir,$(PARTITION))/$(PARTITION)_$(1).lib"

# $(1) level, $(2) corner, $(3) constraint file, $(4) written constraints, $(5) trunk wire or nothing, $(6) log
clock_report_session = $(call clock_report_env_$(1),$(2)) LEVEL=$(1) CORNER=$(2) SDC=$(3) \
  DEF=$(call clock_report_dir,$(1))/final.def SPEF=$(call clock_report_dir,$(1))/final_$(2).spef \
  SDC_OUTPUT=$(4) TRUNK_OUTPUT=$(5) SRAM_CELLS="$(SRAM_CELLS)" $(CLOCK_REPORT_TOOL) checks/clock_report.tcl > $(6) 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(6) | head -n 5; echo "FAIL clock_report $(1): the session at $(2) stopped, see $(6)"; false; }

# $(1) level, $(2) folder of the sessions, $(3) modes, $(4) corners, $(5) report
clock_report_format = python3 checks/clock_report.py --level $(1) --def $(call clock_report_dir,$(1))/final.def \
  --spef $(call clock_report_dir,$(1))/final.spef --sessions $(2) --modes "$(3)" --corners "$(4)" \
  --trunk-layers "$(trunk_layers_$(1))" --target $(TRUNK_SHARE_PCT) --sram "$(SRAM_CELLS)" --output $(5) \
  --sources "$(wildcard constraints/$(1)_*.sdc) $(CLOCK_REPORT_SCRIPTS) checks/clock_report.py flow/clock_report.mk"

# $(1) level, $(2) corner, $(3) mode
define clock_report_mode
$(CLOCK_REPORT_OUT)/$(1)/$(3)_$(2).done: $(call clock_report_dir,$(1))/final.def $(call clock_report_dir,$(1))/final_$(2).spef \
  constraints/$(1)_$(3).sdc constraints/$(1)_func.sdc $(call clock_report_views_$(1),$(2)) $(CLOCK_REPORT_SCRIPTS)
	@mkdir -p $$(@D)
	@rm -f $$(@D)/$(3)_$(2).sdc $(if $(filter SS_func,$(2)_$(3)),$$(@D)/trunk.txt)
	@echo "clock report session $(1) $(3) $(2)"
	@$$(call clock_report_session,$(1),$(2),constraints/$(1)_$(3).sdc,$$(@D)/$(3)_$(2).sdc,$(if \
	  $(filter SS_func,$(2)_$(3)),$$(@D)/trunk.txt),$$(@D)/$(3)_$(2).log)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_REPORT_CORNERS),$(foreach mode,$(CLOCK_REPORT_MODES),\
  $(eval $(call clock_report_mode,$(level),$(corner),$(mode))))))

# The report is written again on every call, so that it names the current commit.
define clock_report_level
$(call clock_report_file,$(1)): FORCE $(foreach corner,$(CLOCK_REPORT_CORNERS),$(foreach mode,$(CLOCK_REPORT_MODES),\
  $(CLOCK_REPORT_OUT)/$(1)/$(mode)_$(corner).done)) checks/clock_report.py
	@$$(call clock_report_format,$(1),$(CLOCK_REPORT_OUT)/$(1),$(CLOCK_REPORT_MODES),$(CLOCK_REPORT_CORNERS),$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report_level,$(level))))

.PHONY: clock-report clock-report-bad

clock-report: $(foreach level,$(LEVELS),$(call clock_report_file,$(level)))

# The partition's functional constraints with a derate on the library's setup and hold times,
# for which the table has no row, and the partition's layout with its clock nets unrouted
CLOCK_REPORT_BAD := $(CLOCK_REPORT_OUT)/bad
CLOCK_REPORT_BAD_SDC := tests/cases/clock_report_check_derate.sdc
clock_report_bad_session = $(call clock_report_session,$(PARTITION),SS,$(2),$(1)/func_SS.sdc,$(3),$(1)/session.log)
clock_report_bad_format = $(call clock_report_format,$(PARTITION),$(1),func,SS,$(1)/clock_report.txt)

clock-report-bad: clock-report-bad-derate clock-report-bad-unrouted

.PHONY: clock-report-bad-derate clock-report-bad-unrouted

clock-report-bad-derate:
	@rm -rf $(CLOCK_REPORT_BAD)/derate
	@mkdir -p $(CLOCK_REPORT_BAD)/derate
	@$(call clock_must_fail,{ $(call clock_report_bad_session,$(CLOCK_REPORT_BAD)/derate,$(CLOCK_REPORT_BAD_SDC),) \
	  && $(call clock_report_bad_format,$(CLOCK_REPORT_BAD)/derate); },\
	  $(CLOCK_REPORT_BAD)/derate/verdict.out,tests/cases/clock_report_check_derate.expect)

clock-report-bad-unrouted: CLOCK_REPORT_INPUT = $(CLOCK_REPORT_BAD)/unrouted
clock-report-bad-unrouted:
	@rm -rf $(CLOCK_REPORT_BAD)/unrouted
	@mkdir -p $(CLOCK_REPORT_BAD)/unrouted/$(PARTITION)
	@test -r $(BUILD)/$(PARTITION)/final.def
	@awk -f tests/cases/clock_report_unrouted.awk $(BUILD)/$(PARTITION)/final.def > $(CLOCK_REPORT_INPUT)/$(PARTITION)/final.def
	@ln -s $(abspath $(BUILD)/$(PARTITION)/final.spef) $(CLOCK_REPORT_INPUT)/$(PARTITION)/final_SS.spef
	@$(call clock_must_fail,{ $(call clock_report_bad_session,$(CLOCK_REPORT_INPUT),$(call sdc_func,$(PARTITION)),$(CLOCK_REPORT_INPUT)/trunk.txt); },\
	  $(CLOCK_REPORT_INPUT)/verdict.out,tests/cases/clock_report_unrouted.expect)
