# fixed latency from a beat's pop to its last output beat
OWN_CHECKS += fixed_latency

FIXED_LATENCY_LIMIT := 56
FIXED_LATENCY_OUT := $(BUILD)/fixed_latency
FIXED_LATENCY_CASE := tests/cases/fixed_latency_extra_stage

.PHONY: check-fixed_latency check-fixed_latency-bad

check-fixed_latency:
	python3 checks/fixed_latency.py --rtl rtl --out $(FIXED_LATENCY_OUT)/rtl --limit $(FIXED_LATENCY_LIMIT)

# the case is a copy of the RTL with one more register stage on the output path
check-fixed_latency-bad:
	rm -rf $(FIXED_LATENCY_OUT)/bad
	mkdir -p $(FIXED_LATENCY_OUT)/bad
	cp -r rtl $(FIXED_LATENCY_OUT)/bad/rtl
	patch -s -p1 -d $(FIXED_LATENCY_OUT)/bad < $(FIXED_LATENCY_CASE).patch
	if python3 checks/fixed_latency.py --rtl $(FIXED_LATENCY_OUT)/bad/rtl --out $(FIXED_LATENCY_OUT)/bad \
	  --limit $(FIXED_LATENCY_LIMIT) > $(FIXED_LATENCY_OUT)/bad.out 2>&1; then \
	  cat $(FIXED_LATENCY_OUT)/bad.out; echo "$(FIXED_LATENCY_CASE) passed the check, but must fail it"; exit 1; \
	fi
	cat $(FIXED_LATENCY_OUT)/bad.out
	grep -qF "$$(cat $(FIXED_LATENCY_CASE).expect)" $(FIXED_LATENCY_OUT)/bad.out \
	  || { echo "$(FIXED_LATENCY_CASE) failed without the expected line"; exit 1; }
