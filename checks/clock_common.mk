# clock tree checks of both levels
# Each check reads the final database of each level from CLOCK_INPUT, which another folder
# with the same names can replace.
CLOCK_INPUT ?= $(BUILD)
CLOCK_OUT := $(BUILD)/clock_checks
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func idle shift
CLOCK_SECONDS := 1200
CLOCK_WEAK_CELL := BUFx2_ASAP7_75t_R
clock_tool = timeout $(CLOCK_SECONDS) $(CLOCK_CHECK_TOOL)

# The top reads the partition's abstract and timing views.
clock_views_$(PARTITION) :=
clock_views_$(TOP) = MACRO_LEFS="$(MACRO_LEFS) $(CLOCK_INPUT)/$(PARTITION)/$(PARTITION).lef" \
  $(foreach corner,$(CLOCK_CORNERS),LIBS_$(corner)="$(LIBS_$(corner)) $(CLOCK_INPUT)/$(PARTITION)/$(PARTITION)_$(corner).lib")

# $(1) script, $(2) log, $(3) level, $(4) settings
# A session that stops prints its errors, and its missing figures fail the check.
clock_session = $(clock_views_$(3)) $(4) $(clock_tool) checks/$(1) > $(2) 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(2) | head -n 5; false; }

# $(1) command, $(2) output, $(3) expected line (extended regular expression) in a file
clock_must_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed on a bad input"; exit 1; fi; \
  cat $(2); grep -qE "$$(cat $(3))" $(2) || { echo "the check failed without the line: $$(cat $(3))"; exit 1; }; \
  echo "fails as expected: $$(grep -m 1 -E "$$(cat $(3))" $(2))"
