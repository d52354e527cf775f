# fixed latency from a beat's pop to its last output beat
OWN_CHECKS += fixed_latency

FIXED_LATENCY_LIMIT := 56
FIXED_LATENCY_OUT := $(BUILD)/fixed_latency
FIXED_LATENCY_CASE := tests/cases/fixed_latency_extra_stage

.PHONY: check-fixed_latency check-fixed_latency-bad

# The top's RTL and bench are those that are signed off (TOP_RTL and TOP_TB in the Makefile).
fixed_latency_run = python3 checks/fixed_latency.py --rtl $(1) --tb $(TOP_TB) --package $(1)/dtl_pkg.sv \
  --out $(2) --limit $(FIXED_LATENCY_LIMIT)

check-fixed_latency: $(TOP_SOURCES)
	$(call fixed_latency_run,$(TOP_RTL),$(FIXED_LATENCY_OUT)/rtl)

# the case is a copy of the RTL with one more register stage on the output path
check-fixed_latency-bad: $(TOP_SOURCES)
	rm -rf $(FIXED_LATENCY_OUT)/bad
	mkdir -p $(FIXED_LATENCY_OUT)/bad
	cp -r $(TOP_RTL) $(FIXED_LATENCY_OUT)/bad/rtl
	patch -s -p1 -d $(FIXED_LATENCY_OUT)/bad < $(FIXED_LATENCY_CASE).patch
	if $(call fixed_latency_run,$(FIXED_LATENCY_OUT)/bad/rtl,$(FIXED_LATENCY_OUT)/bad) \
	  > $(FIXED_LATENCY_OUT)/bad.out 2>&1; then \
	  cat $(FIXED_LATENCY_OUT)/bad.out; echo "$(FIXED_LATENCY_CASE) passed the check, but must fail it"; exit 1; \
	fi
	cat $(FIXED_LATENCY_OUT)/bad.out
	grep -qF "$$(cat $(FIXED_LATENCY_CASE).expect)" $(FIXED_LATENCY_OUT)/bad.out \
	  || { echo "$(FIXED_LATENCY_CASE) failed without the expected line"; exit 1; }
