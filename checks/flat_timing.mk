# flat timing across the hierarchy, setup at SS and hold at FF
OWN_CHECKS += flat_timing
FLAT_TIMING_OUT := $(BUILD)/layout_checks/flat_timing
FLAT_TIMING_SECONDS := 1800
FLAT_TIMING_CORNERS := SS FF

# $(1) constraints, $(2) report folder
# Each level has one extraction, which serves every corner, because the kit's
# extraction rules hold one.
flat_timing_run = rm -rf $(2) && mkdir -p $(2) && for corner in $(FLAT_TIMING_CORNERS); do \
  CORNER=$$corner TOP_NETLIST=$(call layout,$(TOP))/final.v PARTITION_NETLIST=$(call layout,$(PARTITION))/final.v \
  TOP_SPEF=$(call layout,$(TOP))/final.spef PARTITION_SPEF=$(call layout,$(PARTITION))/final.spef \
  SDC=$(1) REPORTS=$(2) timeout $(FLAT_TIMING_SECONDS) $(FLAT_TIMER) checks/flat_timing.tcl > $(2)/flat_timing_$$corner.log 2>&1 \
  || { grep -E -m 5 -i '^(\[?error)' $(2)/flat_timing_$$corner.log; echo "the run at $$corner stopped"; }; \
  done; python3 checks/flat_timing.py $(2)

.PHONY: check-flat_timing check-flat_timing-bad

check-flat_timing:
	@$(call flat_timing_run,$(call sdc_func,$(TOP)),$(FLAT_TIMING_OUT)/final)

# the same layouts against a setup margin that no path can meet
check-flat_timing-bad:
	@mkdir -p $(FLAT_TIMING_OUT)
	! { $(call flat_timing_run,tests/cases/flat_timing_margin.sdc,$(FLAT_TIMING_OUT)/margin); } > $(FLAT_TIMING_OUT)/margin.log 2>&1
	grep -E '^(FAIL|the run)' $(FLAT_TIMING_OUT)/margin.log
	grep -qF "$$(cat tests/cases/flat_timing_margin.expect)" $(FLAT_TIMING_OUT)/margin.log
