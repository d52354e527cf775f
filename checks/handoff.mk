# hand-off views read back against each level's final layout
OWN_CHECKS += handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_CHECK_SHIFT_CORNERS := $(SHIFT_VIEW_CORNERS)
HANDOFF_TOLERANCE_PS := 1.0
HANDOFF_TOLERANCE_PCT := 1.0
HANDOFF_SECONDS := 900
handoff_supply_layers_$(PARTITION) := M6
handoff_supply_layers_$(TOP) := M8 M9
handoff_obstruction_layers_$(PARTITION) := M1 M2 M3 M4 M5 M6
handoff_obstruction_layers_$(TOP) := M1 M2 M3 M4 M5 M6 M7

# The top is timed with the partition's hand-off views of the same mode.
handoff_libs_func_$(PARTITION) :=
handoff_libs_func_$(TOP) = MACRO_LEFS="$(MACRO_LEFS) $(HANDOFF)/$(PARTITION)/$(PARTITION).lef" \
  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(LIBS_$(corner)) $(HANDOFF)/$(PARTITION)/$(PARTITION)_$(corner).lib")
handoff_libs_shift_$(PARTITION) :=
handoff_libs_shift_$(TOP) = MACRO_LEFS="$(MACRO_LEFS) $(HANDOFF)/$(PARTITION)/$(PARTITION).lef" \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),LIBS_$(corner)="$(LIBS_$(corner)) $(HANDOFF)/$(PARTITION)/$(PARTITION)_shift_$(corner).lib")

# A mode's view file and output folder are named by its corner, after the mode's name
# unless it is the functional one.
handoff_tag = $(if $(filter func,$(1)),$(2),$(1)_$(2))

# $(1) session, $(2) level, $(3) corner, $(4) views folder, $(5) output folder, $(6) mode
# The layout tool reads the final database directly. The view session needs neither the
# database nor the parasitics.
handoff_session = mkdir -p $(5)/$(call handoff_tag,$(6),$(3)) && $(if $(filter view,$(1)),,$(handoff_libs_$(6)_$(2))) \
  SESSION=$(1) LEVEL=$(2) CORNER=$(3) SDC=$(4)/$(2)_$(6)_$(3).sdc OUT=$(5)/$(call handoff_tag,$(6),$(3)) \
  THREADS=$(HANDOFF_THREADS) DATABASE=$(call layout,$(2))/final.odb SPEF=$(4)/$(2).spef \
  VIEW=$(4)/$(2)_$(call handoff_tag,$(6),$(3)).lib NETLIST=$(4)/$(2).v \
  timeout $(HANDOFF_SECONDS) $(PNR) checks/handoff_timing.tcl > $(5)/$(call handoff_tag,$(6),$(3))/$(1).log 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(5)/$(call handoff_tag,$(6),$(3))/$(1).log | head -n 5; \
    echo "FAIL $(2) $(subst _, ,$(call handoff_tag,$(6),$(3))): the $(1) session stopped"; false; }

# $(1) level, $(2) views folder, $(3) output folder, $(4) corner, $(5) mode
handoff_liberty = { $(call handoff_session,layout,$(1),$(4),$(2),$(3),$(5)) \
  && $(call handoff_session,view,$(1),$(4),$(2),$(3),$(5)) \
  && python3 checks/handoff_check.py liberty --level $(1) --mode $(5) --corner $(4) \
    --layout $(3)/$(call handoff_tag,$(5),$(4))/layout.figures --view $(3)/$(call handoff_tag,$(5),$(4))/view.figures \
    --sdc $(2)/$(1)_$(5)_$(4).sdc --tolerance-ps $(HANDOFF_TOLERANCE_PS) --tolerance-pct $(HANDOFF_TOLERANCE_PCT); }

# $(1) level, $(2) views folder, $(3) output folder, $(4) corners, $(5) corners of the shift views
# Every step runs, and the check fails on the first line that starts with FAIL.
handoff_readback = rm -rf $(3) && mkdir -p $(3) && { \
  (cd $(2) && sha256sum --quiet -c MANIFEST.sha256) || echo "FAIL $(1): files differ from the manifest"; \
  python3 checks/handoff_check.py lef --level $(1) --lef $(2)/$(1).lef --def $(call layout,$(1))/final.def \
    --supply-layers "$(handoff_supply_layers_$(1))" --obstruction-layers "$(handoff_obstruction_layers_$(1))"; \
  $(handoff_libs_func_$(1)) LEVEL=$(1) CORNER=SS NETLIST=$(2)/$(1).v SDC_FILES="$(call handoff_sdcs_in,$(1),$(2))" \
    THREADS=$(HANDOFF_THREADS) timeout $(HANDOFF_SECONDS) $(OPENROAD) checks/handoff_sdc.tcl > $(3)/sdc.log 2>&1 \
    || echo "FAIL $(1): the constraints session stopped"; \
  python3 checks/handoff_check.py sdc --log $(3)/sdc.log $(call handoff_sdcs_in,$(1),$(2)); \
  for corner in $(4); do $(call handoff_liberty,$(1),$(2),$(3),$$corner,func); done; \
  for corner in $(5); do $(call handoff_liberty,$(1),$(2),$(3),$$corner,shift); done; } > $(3)/readback.log 2>&1; \
  grep -E '^(lef|sdc|liberty|FAIL)' $(3)/readback.log; ! grep -q '^FAIL' $(3)/readback.log

handoff_sdcs_in = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(mode)_$(corner).sdc))

.PHONY: check-handoff check-handoff-bad

check-handoff: $(handoff_manifests)
	@status=0; $(foreach level,$(LEVELS),$(call handoff_readback,$(level),$(HANDOFF)/$(level),$(HANDOFF_CHECK)/$(level),\
	  $(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_SHIFT_CORNERS)) || status=1;) exit $$status

# The partition's views with one pin moved to the other edge in the abstract, one setup
# arc 5 ps longer and one clock-to-output arc 12 ps shorter at SS, one hold arc 5 ps longer
# in the shift view at SS, and a port that the shift constraints at TT name but the netlist
# lacks. The shorter arc shows that the allowance for late output arrivals that read later
# from a view lets no earlier one pass. The missing port stops any timing session that reads
# its file, so it goes into a file that only the constraints session of this case reads.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
check-handoff-bad: $(HANDOFF)/$(PARTITION)/MANIFEST.sha256
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	@python3 tests/cases/handoff_damage.py $(HANDOFF)/$(PARTITION) $(HANDOFF_BAD)/views $(PARTITION)
	@! { $(call handoff_readback,$(PARTITION),$(HANDOFF_BAD)/views,$(HANDOFF_BAD)/$(PARTITION),SS,SS); } \
	  > $(HANDOFF_BAD)/verdict.log 2>&1 || { cat $(HANDOFF_BAD)/verdict.log; echo "the damaged views passed the check"; false; }
	@grep '^FAIL' $(HANDOFF_BAD)/verdict.log
	@for case in tests/cases/handoff_*.expect; do \
	  grep -qF "$$(cat $$case)" $(HANDOFF_BAD)/verdict.log || { echo "$$case: no line $$(cat $$case)"; exit 1; }; \
	  echo "$$case fails as expected"; \
	done
