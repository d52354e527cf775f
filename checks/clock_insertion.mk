# core_clk insertion to every register and SRAM of both levels, flat
OWN_CHECKS += clock_insertion
CLOCK_INSERTION_LIMIT_PS := 650

.PHONY: check-clock_insertion check-clock_insertion-bad

check-clock_insertion: clock-flat
	@$(call clock_flat_verdict,clock_insertion,$(CLOCK_INSERTION_LIMIT_PS))

# The top with every buffer from the port to one partition swapped for a delay cell
check-clock_insertion-bad:
	@rm -rf $(CLOCK_OUT)/insertion_bad
	@mkdir -p $(CLOCK_OUT)/insertion_bad
	@$(call clock_slow_feed,$(CLOCK_OUT)/insertion_bad,all)
	@$(call clock_must_fail,{ $(call clock_flat_run,SS,$(CLOCK_OUT)/insertion_bad/slow_feed.v,$(CLOCK_OUT)/insertion_bad/flat.log); \
	  python3 checks/clock_figures.py clock_insertion --max $(CLOCK_INSERTION_LIMIT_PS) --expect SS $(CLOCK_OUT)/insertion_bad/flat.log; },\
	  $(CLOCK_OUT)/insertion_bad/verdict.out,tests/cases/clock_insertion_slow_feed.expect)
