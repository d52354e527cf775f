# release 1.1 sources
# The released RTL, model and bench stay as they are, so that the release's
# database can be rebuilt. The change is a patch applied to a copy of them in
# build/eco/src, which designs/katherine_dtl_eco.json names. Patches apply
# with no fuzz, so a patch that has drifted from the sources fails.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/flag_mask.patch $(wildcard eco/flag_mask_tb.patch)
ECO_SOURCES := $(sort $(shell find rtl model tb tests/cases -type f ! -name '*.pyc'))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.done

$(BUILD)/eco/src.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/patched.done: $(BUILD)/eco/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL $$patch does not apply to the released sources"; exit 1; }; \
	done
	touch $@

# synthesis of the patched top
# The explicit rules here take the place of the pattern rules of the Makefile,
# whose stem would be eco/katherine_dtl.
ECO_DESIGN := designs/$(TOP)_eco.json
ECO_BUILD := $(BUILD)/eco/$(TOP)
ECO_RTL = $(filter $(ECO_SRC)/rtl/%,$(call design_field,$(TOP)_eco,design["files"]))

$(ECO_BUILD)/synth.sha: FORCE $(ECO_SRC)/patched.done | $(KIT_DONE)
	$(call stamp,$(ECO_DESIGN) $(ECO_RTL) $(call sdc_func,$(TOP)) $(SYNTH_SDC_DIR)/sdc.tcl $(SYNTH_SCRIPT) $(KIT)/inputs.sha,\
	  "$(SYNTH_DONT_USE)" "$(SYNTH_BLACKBOXES_$(TOP))" "$(SYNTH_SETTINGS)")

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha
	rm -rf $(@D)/synth
	mkdir -p $(@D)/synth
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" \
	SYNTH_SDC=$(call sdc_func,$(TOP)) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(TOP))" SYNTH_RESETS="$(call reset_ports,$(TOP))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(call synth_run,$(@D)/synth/synth)
	cat $(@D)/synth/reports/summary.txt
