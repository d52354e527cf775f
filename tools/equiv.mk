# equivalence of the last netlist of each level
# EQUIV_STAGE picks the netlist of another stage for both levels, and
# EQUIV_NETLIST_<level> any file for one level, as EQUIV_RTL_<level> picks its
# RTL list. The hints are the stages of the synthesis that the layout started
# from.
EQUIV_STAGE ?= final
EQUIV_NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)/$(EQUIV_STAGE).v
EQUIV_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/$(EQUIV_STAGE).v
EQUIV_RTL_$(PARTITION) ?= $(call rtl_files,$(PARTITION))
EQUIV_RTL_$(TOP) ?= $(call rtl_files,$(TOP))
EQUIV_HINTS_$(PARTITION) ?= $(BUILD)/$(PARTITION)/synth/equiv/in/hints
EQUIV_HINTS_$(TOP) ?= $(BUILD)/$(TOP)/synth/equiv/in/hints
EQUIV_FINAL := $(BUILD)/equiv_final
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 600
EQUIV_RSS_GB ?= 8
EQUIV_TEST_PORTS := scan_en test_mode
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

.PHONY: equiv-final equiv-final-bad $(addprefix equiv-final-,$(LEVELS))

equiv-final: $(addprefix equiv-final-,$(LEVELS))

define EQUIV_FIRST_DIFFERENCE
import json, sys
differences = json.load(open("report.json"))["comparison"]["differences"]
for difference in differences[:1]:
    print("%s: first difference at %s" % (sys.argv[1], difference["golden"]))
endef
export EQUIV_FIRST_DIFFERENCE

# $(1) level, $(2) netlist, $(3) work folder, $(4) RTL files, $(5) hints, $(6) synthesized netlist
# The inputs are checked before any tool starts, because a run that read no RTL
# file once passed. The stages of the level's synthesis go along as hints. The
# checker believes nothing in them, but without them it paired none of the
# partition's registers and ended undecided. The outer time limit stops a
# checker that overruns its own budget.
define equiv_final_run
	@test -n "$(strip $(4))" || { echo "$(1): empty RTL list"; exit 1; }
	@for file in $(4); do test -f $$file || { echo "$(1): missing RTL file $$file"; exit 1; }; done
	@test -f $(2) || { echo "$(1): missing netlist $(2)"; exit 1; }
	@test -s $(2) || { echo "$(1): empty netlist $(2)"; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@python3 tools/equiv_netlist.py --top $(1) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  $(addprefix --drop-cells ,$(EQUIV_PHYSICAL_CELLS)) \
	  $(2) $(3)/in/netlist.v
	@test -f $(5)/hints.lec || { echo "$(1): missing synthesis hints $(5)"; exit 1; }
	@cmp -s $(6) $(5)/../synth.v || echo "$(1): note that the hints belong to another synthesis than $(6)"
	@cp -r $(5) $(3)/in/hints
	@EQUIV_TOP=$(1) EQUIV_WORK=$$(realpath $(3)) EQUIV_LIBS="$(realpath $(LIBS_SS))" \
	  EQUIV_RTL="$(4)" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	  EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_OUTPUTS)" EQUIV_CONSTANTS="$(EQUIV_TEST_PORTS)" \
	  EQUIV_SDC=$(call sdc_func,$(1)) EQUIV_SDC_DIR=$(SYNTH_SDC_DIR) \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_RSS_GB=$(EQUIV_RSS_GB) \
	  $(SYNTH) tools/equiv_final.tcl > $(3)/reference.log 2>&1 || { tail -n 20 $(3)/reference.log; exit 1; }
	@cd $$(realpath $(3)) && start=$$(date +%s) && \
	  timeout -k 30 $$(($(EQUIV_BUDGET_S) + 300)) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  code=$$?; seconds=$$(($$(date +%s) - start)); \
	  case $$code in \
	    0) verdict="equal to the RTL";; \
	    1) verdict="not equal to the RTL";; \
	    2) verdict="undecided within the budget";; \
	    124|137) verdict="stopped after $$seconds s";; \
	    *) verdict="not checked (exit $$code)";; \
	  esac; \
	  echo "$(1): $(2) $$verdict, $$seconds s" | tee verdict.txt; \
	  if [ $$code -eq 1 ]; then python3 -c "$$EQUIV_FIRST_DIFFERENCE" $(1) | tee -a verdict.txt; fi; \
	  if [ $$code -ne 0 ]; then grep -E 'Verdict|diagnosis' run.log | cut -c1-300 | head -n 12; exit 1; fi
endef

# rtl_files is set after this file is included, so the RTL list is expanded in the recipe.
define equiv_final_level
equiv-final-$(1): | $$$$(KIT_DONE)
	$$(call equiv_final_run,$(1),$(EQUIV_NETLIST_$(1)),$(EQUIV_FINAL)/$(1),$$(EQUIV_RTL_$(1)),$(EQUIV_HINTS_$(1)),\
	  $(BUILD)/$(1)/synth.v)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_final_level,$(level))))

# bad input
# Each case script writes a copy of the partition's netlist with one fault, and
# the check must fail on it with the line of the case's .expect file.
EQUIV_CASES := $(patsubst %.py,%.expect,$(sort $(wildcard tests/cases/equiv_*.py)))

# KIT_DONE is set after this file is included, so it is expanded in the second phase.
equiv-final-bad: | $$(KIT_DONE)
	@test -n "$(EQUIV_CASES)" || { echo "no equivalence case in tests/cases"; exit 1; }
	@test -f $(EQUIV_NETLIST_$(PARTITION)) || { echo "missing netlist $(EQUIV_NETLIST_$(PARTITION))"; exit 1; }
	@for case in $(EQUIV_CASES); do \
	  base=$$(basename $${case%.expect}); \
	  mkdir -p $(EQUIV_FINAL)/$$base; \
	  python3 tests/cases/$$base.py $(EQUIV_NETLIST_$(PARTITION)) $(EQUIV_FINAL)/$$base/faulty.v || exit 1; \
	  if $(MAKE) -s --no-print-directory equiv-final-$(PARTITION) EQUIV_NETLIST_$(PARTITION)=$(EQUIV_FINAL)/$$base/faulty.v \
	    EQUIV_FINAL=$(EQUIV_FINAL)/$$base > $(EQUIV_FINAL)/$$base.log 2>&1; then \
	    echo "$$base passed the check, but must fail it"; exit 1; \
	  fi; \
	  if ! grep -qF "$$(cat $$case)" $(EQUIV_FINAL)/$$base.log; then \
	    echo "$$base failed without the expected line: $$(cat $$case)"; tail -n 5 $(EQUIV_FINAL)/$$base.log; exit 1; \
	  fi; \
	  echo "$$base fails as expected: $$(grep -F "$$(cat $$case)" $(EQUIV_FINAL)/$$base.log | head -n 1)"; \
	done

# empty and missing inputs
# Each case runs the partition's check with one input replaced, and the run must stop with the
# line of the case's .expect file before the checker starts.
EQUIV_INPUTS := $(EQUIV_FINAL)/inputs

.PHONY: equiv-empty-bad

# $(1) case, $(2) setting of the run
define equiv_input_case
	@if $(MAKE) -s --no-print-directory equiv-final-$(PARTITION) EQUIV_FINAL=$(EQUIV_INPUTS)/$(1) $(2) \
	  > $(EQUIV_INPUTS)/$(1).log 2>&1; then \
	  cat $(EQUIV_INPUTS)/$(1).log; echo "$(1) passed the check, but must fail it"; exit 1; \
	fi
	@grep -qF "$$(cat tests/cases/$(1).expect)" $(EQUIV_INPUTS)/$(1).log \
	  || { tail -n 5 $(EQUIV_INPUTS)/$(1).log; echo "$(1) failed without the line of tests/cases/$(1).expect"; exit 1; }
	@echo "$(1) fails as expected: $$(grep -m 1 -F "$$(cat tests/cases/$(1).expect)" $(EQUIV_INPUTS)/$(1).log)"
endef

equiv-empty-bad:
	@rm -rf $(EQUIV_INPUTS)
	@mkdir -p $(EQUIV_INPUTS)
	@: > $(EQUIV_INPUTS)/empty.v
	@printf 'module $(PARTITION) (core_clk);\n  input core_clk;\nendmodule\n' > $(EQUIV_INPUTS)/no_cell.v
	$(call equiv_input_case,equiv_empty_rtl,EQUIV_RTL_$(PARTITION)=)
	$(call equiv_input_case,equiv_missing_rtl,'EQUIV_RTL_$(PARTITION)=$$(call rtl_files,$(PARTITION)) tests/cases/equiv_missing_rtl.sv')
	$(call equiv_input_case,equiv_missing_netlist,EQUIV_NETLIST_$(PARTITION)=tests/cases/equiv_missing_netlist.v)
	$(call equiv_input_case,equiv_empty_netlist,EQUIV_NETLIST_$(PARTITION)=$(EQUIV_INPUTS)/empty.v)
	$(call equiv_input_case,equiv_no_cell,EQUIV_NETLIST_$(PARTITION)=$(EQUIV_INPUTS)/no_cell.v)

# release 1.1
# The flag mask ECO's final netlist against the patched RTL that its cells were synthesized
# from, with that synthesis's hints. Its bad case is the released top's final netlist, which
# lacks the mask and must differ from the patched RTL.
EQUIV_ECO_HINTS := $(ECO_BUILD)/synth/equiv/in/hints

.PHONY: equiv-eco equiv-eco-bad

equiv-eco: $(ECO_BUILD)/final.odb | $$(KIT_DONE)
	$(call equiv_final_run,$(TOP),$(ECO_BUILD)/final.v,$(EQUIV_FINAL)/$(TOP)_eco,$(ECO_RTL),$(EQUIV_ECO_HINTS),$(ECO_BUILD)/synth.v)

equiv-eco-bad: $(ECO_BUILD)/final.odb $(BUILD)/$(TOP)/final.odb | $$(KIT_DONE)
	@mkdir -p $(EQUIV_FINAL)
	@if $(MAKE) -s --no-print-directory equiv-eco-released > $(EQUIV_FINAL)/$(TOP)_released.log 2>&1; then \
	  cat $(EQUIV_FINAL)/$(TOP)_released.log; echo "the released netlist passed against the patched RTL, but must fail"; exit 1; \
	fi
	@grep -F "$$(cat tests/cases/eco_equiv_released.expect)" $(EQUIV_FINAL)/$(TOP)_released.log \
	  || { tail -n 5 $(EQUIV_FINAL)/$(TOP)_released.log; echo "failed without the line of tests/cases/eco_equiv_released.expect"; exit 1; }

.PHONY: equiv-eco-released
equiv-eco-released:
	$(call equiv_final_run,$(TOP),$(BUILD)/$(TOP)/final.v,$(EQUIV_FINAL)/$(TOP)_released,$(ECO_RTL),$(EQUIV_ECO_HINTS),$(ECO_BUILD)/synth.v)

# release 1.2
# The header rule ECO's final netlist against the RTL patched for both changes, with the hints
# of its own synthesis. Release 1.1's final netlist takes any partition field in a mask header
# and must differ from that RTL.
EQUIV_HEADER_HINTS := $(HEADER_BUILD)/synth/equiv/in/hints

.PHONY: equiv-header equiv-header-bad equiv-header-eco

equiv-header: $(HEADER_BUILD)/final.odb | $$(KIT_DONE)
	$(call equiv_final_run,$(TOP),$(HEADER_BUILD)/final.v,$(EQUIV_FINAL)/$(TOP)_eco_header,$(HEADER_RTL),$(EQUIV_HEADER_HINTS),$(HEADER_BUILD)/synth.v)

equiv-header-bad: $(ECO_BUILD)/final.odb $(HEADER_BUILD)/synth.v | $$(KIT_DONE)
	@mkdir -p $(EQUIV_FINAL)
	@if $(MAKE) -s --no-print-directory equiv-header-eco > $(EQUIV_FINAL)/$(TOP)_eco_against_header.log 2>&1; then \
	  cat $(EQUIV_FINAL)/$(TOP)_eco_against_header.log; echo "release 1.1's netlist passed against release 1.2's RTL, but must fail"; exit 1; \
	fi
	@grep -F "$$(cat tests/cases/eco_equiv_header.expect)" $(EQUIV_FINAL)/$(TOP)_eco_against_header.log \
	  || { tail -n 5 $(EQUIV_FINAL)/$(TOP)_eco_against_header.log; echo "failed without the line of tests/cases/eco_equiv_header.expect"; exit 1; }

equiv-header-eco:
	$(call equiv_final_run,$(TOP),$(ECO_BUILD)/final.v,$(EQUIV_FINAL)/$(TOP)_eco_against_header,$(HEADER_RTL),$(EQUIV_HEADER_HINTS),$(HEADER_BUILD)/synth.v)

# release 1.3
# The cmd_ready ECO's final netlist against the RTL patched for all three changes, with the
# hints of its own synthesis. Release 1.2's final netlist drives cmd_ready from its register
# alone and must differ from that RTL.
EQUIV_READY_HINTS := $(READY_BUILD)/synth/equiv/in/hints

.PHONY: equiv-ready equiv-ready-bad equiv-ready-header

equiv-ready: $(READY_BUILD)/final.odb | $$(KIT_DONE)
	$(call equiv_final_run,$(TOP),$(READY_BUILD)/final.v,$(EQUIV_FINAL)/$(TOP)_eco_ready,$(READY_RTL),$(EQUIV_READY_HINTS),$(READY_BUILD)/synth.v)

equiv-ready-bad: $(HEADER_BUILD)/final.odb $(READY_BUILD)/synth.v | $$(KIT_DONE)
	@mkdir -p $(EQUIV_FINAL)
	@if $(MAKE) -s --no-print-directory equiv-ready-header > $(EQUIV_FINAL)/$(TOP)_header_against_ready.log 2>&1; then \
	  cat $(EQUIV_FINAL)/$(TOP)_header_against_ready.log; echo "release 1.2's netlist passed against release 1.3's RTL, but must fail"; exit 1; \
	fi
	@grep -F "$$(cat tests/cases/eco_equiv_ready.expect)" $(EQUIV_FINAL)/$(TOP)_header_against_ready.log \
	  || { tail -n 5 $(EQUIV_FINAL)/$(TOP)_header_against_ready.log; echo "failed without the line of tests/cases/eco_equiv_ready.expect"; exit 1; }

equiv-ready-header:
	$(call equiv_final_run,$(TOP),$(HEADER_BUILD)/final.v,$(EQUIV_FINAL)/$(TOP)_header_against_ready,$(READY_RTL),$(EQUIV_READY_HINTS),$(READY_BUILD)/synth.v)
