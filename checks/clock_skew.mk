# core_clk skew over every register and SRAM of both levels, flat
OWN_CHECKS += clock_skew
CLOCK_SKEW_LIMIT_PS := 120

.PHONY: check-clock_skew check-clock_skew-bad

check-clock_skew: clock-flat
	@$(call clock_flat_verdict,clock_skew,$(CLOCK_SKEW_LIMIT_PS))

# The top with the buffers that feed one partition alone swapped for a delay cell
check-clock_skew-bad:
	@rm -rf $(CLOCK_OUT)/skew_bad
	@mkdir -p $(CLOCK_OUT)/skew_bad
	@$(call clock_slow_feed,$(CLOCK_OUT)/skew_bad,own)
	@$(call clock_must_fail,{ $(call clock_flat_run,SS,$(CLOCK_OUT)/skew_bad/slow_feed.v,$(CLOCK_OUT)/skew_bad/flat.log); \
	  python3 checks/clock_figures.py clock_skew --max $(CLOCK_SKEW_LIMIT_PS) --expect SS $(CLOCK_OUT)/skew_bad/flat.log; },\
	  $(CLOCK_OUT)/skew_bad/verdict.out,tests/cases/clock_skew_slow_feed.expect)
