# clock tree checks of both levels
# Each check reads the final layout of each level from its folder (at the top, release 1.1's
# ECO), or from CLOCK_INPUT/<level> where that is set.
CLOCK_INPUT ?=
clock_dir = $(if $(CLOCK_INPUT),$(CLOCK_INPUT)/$(1),$(call layout,$(1)))
CLOCK_OUT := $(BUILD)/clock_checks
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func idle shift
CLOCK_SECONDS := 1200
CLOCK_WEAK_CELL := BUFx2_ASAP7_75t_R
CLOCK_DELAY_CELL := HB4xp67_ASAP7_75t_R
CLOCK_FEED_PIN := g_part[5].u_partition/core_clk
clock_tool = timeout $(CLOCK_SECONDS) $(CLOCK_CHECK_TOOL)

# The top reads the partition's abstract and timing views.
clock_views_$(PARTITION) :=
clock_views_$(TOP) = MACRO_LEFS="$(MACRO_LEFS) $(call clock_dir,$(PARTITION))/$(PARTITION).lef" \
  $(foreach corner,$(CLOCK_CORNERS),LIBS_$(corner)="$(LIBS_$(corner)) $(call clock_dir,$(PARTITION))/$(PARTITION)_$(corner).lib")

# $(1) script, $(2) log, $(3) level, $(4) settings
# A session that stops prints its errors, and its missing figures fail the check.
clock_session = $(clock_views_$(3)) $(4) $(clock_tool) checks/$(1) > $(2) 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(2) | head -n 5; false; }

# $(1) command, $(2) output, $(3) expected line (extended regular expression) in a file
clock_must_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed on a bad input"; exit 1; fi; \
  cat $(2); grep -qE "$$(cat $(3))" $(2) || { echo "the check failed without the line: $$(cat $(3))"; exit 1; }; \
  echo "fails as expected: $$(grep -m 1 -E "$$(cat $(3))" $(2))"

# flat core_clk arrival
# Both levels are linked into one netlist, with the partition's parasitics read under each of
# its instances. The skew and insertion checks share the session of each corner, which is
# run again once the size or date of an input changes.
clock_flat_inputs = $(call clock_dir,$(TOP))/final.v $(call clock_dir,$(TOP))/final_$(1).spef \
  $(call clock_dir,$(PARTITION))/final.v $(call clock_dir,$(PARTITION))/final_$(1).spef \
  constraints/$(TOP)_func.sdc checks/clock_flat.tcl checks/clock_common.tcl

# $(1) corner, $(2) top netlist, $(3) log
clock_flat_run = $(call clock_session,clock_flat.tcl,$(3),flat,CORNER=$(1) TOP=$(TOP) PARTITION=$(PARTITION) \
  TOP_NETLIST=$(2) TOP_SPEF=$(call clock_dir,$(TOP))/final_$(1).spef PARTITION_NETLIST=$(call clock_dir,$(PARTITION))/final.v \
  PARTITION_SPEF=$(call clock_dir,$(PARTITION))/final_$(1).spef SDC=constraints/$(TOP)_func.sdc CLOCK=core_clk)

.PHONY: clock-flat
clock-flat:
	@mkdir -p $(CLOCK_OUT)/flat
	@$(foreach corner,$(CLOCK_CORNERS),log=$(CLOCK_OUT)/flat/$(corner).log; \
	  inputs="$$(ls -lL --time-style=full-iso $(call clock_flat_inputs,$(corner)) 2>&1)"; \
	  if grep -q '^figure clock_skew' $$log 2>/dev/null && test "$$inputs" = "$$(cat $$log.inputs 2>/dev/null)"; then \
	    echo "flat arrival at $(corner) is current"; \
	  else \
	    rm -f $$log.inputs; \
	    $(call clock_flat_run,$(corner),$(call clock_dir,$(TOP))/final.v,$$log) && echo "$$inputs" > $$log.inputs; \
	  fi; \
	  sed -n '/arrival at registers/,/^figure clock_insertion/p' $$log;)

# $(1) check, $(2) limit in ps
clock_flat_verdict = python3 checks/clock_figures.py $(1) --max $(2) --expect "$(CLOCK_CORNERS)" \
  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/flat/$(corner).log)

# $(1) case folder, $(2) path scope (own or all)
# The top's netlist with the buffers on the path to one partition's clock pin swapped for a
# delay cell.
clock_slow_feed = $(call clock_session,clock_case.tcl,$(1)/case.log,$(TOP),CASE=slow_feed TOP=$(TOP) \
  NETLIST=$(call clock_dir,$(TOP))/final.v FEED_PIN='$(CLOCK_FEED_PIN)' PATH_SCOPE=$(2) DELAY_CELL=$(CLOCK_DELAY_CELL) \
  OUTPUT=$(1)/slow_feed.v) && grep 'swapped for' $(1)/case.log
