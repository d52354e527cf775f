# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := high
SYNTH_LEAK_PRICE := 0.3
SYNTH_SDC_DIR := /opt/signoff
SYNTH_SETTINGS := $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)
SYNTH_REAL_LIBS = $(realpath $(LIBS_SS))
export SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_SDC_DIR SYNTH_REAL_LIBS
synth_run = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT) > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }; \
  sed -n -e 's/^Note: \[FLOW-040\] .* missed by \([0-9.]*\) ps.*/estimate_slack_ps -\1/p' \
    -e 's/^Note: \[FLOW-040\] .* met with \([0-9.]*\) ps to spare.*/estimate_slack_ps \1/p' $(1).log >> $(@D)/synth/reports/summary.txt; \
  grep -q '^estimate_slack_ps' $(@D)/synth/reports/summary.txt || echo 'estimate_slack_ps unread' >> $(@D)/synth/reports/summary.txt

# place and route
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
# the abstract of a level, sourced by flow/common/views.tcl with abstract_lef set
PNR_ABSTRACT_LEF := tools/abstract_lef.tcl
export PNR_ABSTRACT_LEF

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }

.PHONY: equiv
equiv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/equiv/equiv.done)

$(BUILD)/%/synth/equiv/equiv.done: $(BUILD)/%/synth.v
	$(call equiv_run,$(@D))
	touch $@

# more tool steps, one file each
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
