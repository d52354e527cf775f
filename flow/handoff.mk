# hand-off views
# Each level's views for chip integration are gathered in build/handoff/<level> from
# its final database, after the ECO and fill, and at the top from release 1.3's cmd_ready
# ECO (TOP_LAYOUT in the Makefile). The abstract and the timing views come from the views stages,
# functional and shift, and are copied as they are.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOG := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func idle shift
HANDOFF_THREADS := 2
handoff_role_SS := slow
handoff_role_TT := typical
handoff_role_FF := fast

handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_shift_libs = $(foreach corner,$(SHIFT_VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_shift_$(corner).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .spef .v _physical.v) $(call handoff_libs,$(1)) \
  $(call handoff_shift_libs,$(1)) $(call handoff_sdcs,$(1))
handoff_manifests := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST.sha256)

.PHONY: handoff handoff-views
handoff-views: $(handoff_manifests)

handoff: handoff-views clock-report check-handoff

# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call layout,$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(call layout,$(1))/final.odb
	mkdir -p $$(@D)
	cp $(call layout,$(1))/final.spef $$@

$(HANDOFF)/$(1)/$(1).lef: $(call layout,$(1))/views.done
	mkdir -p $$(@D)
	cp $(call layout,$(1))/$(1).lef $$@

$(call handoff_libs,$(1)): $(HANDOFF)/$(1)/%.lib: $(call layout,$(1))/views.done
	mkdir -p $$(@D)
	cp $(call layout,$(1))/$$*.lib $$@

$(call handoff_shift_libs,$(1)): $(HANDOFF)/$(1)/%.lib: $(call layout,$(1))/views_shift.done
	mkdir -p $$(@D)
	cp $(call layout,$(1))/$$*.lib $$@

# Both netlists come from the final database. The physical one keeps the fill, decap and
# tap cells and every supply connection, for LVS and power analysis.
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(call layout,$(1))/final.odb flow/handoff_netlist.tcl
	mkdir -p $$(@D) $(HANDOFF_LOG)/$(1)
	$$(call flow_env,$(1)) BUILD_DIR=$(call layout,$(1)) LEVEL=$(1) OUT=$$(@D) THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_netlist.tcl \
	  > $(HANDOFF_LOG)/$(1)/netlist.log 2>&1 || { tail -n 30 $(HANDOFF_LOG)/$(1)/netlist.log; exit 1; }

$(HANDOFF)/$(1)/MANIFEST.sha256: $(call handoff_files,$(1)) $(call clock_report_file,$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F).new && mv $$(@F).new $$(@F)
	cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The top's sessions read the views of the partition that it is handed off with.
$(HANDOFF)/$(TOP)/%: private ABSTRACT = $(call layout,$(PARTITION))

# standalone constraints
# One timing session of each mode and corner reads the level's final layout, its
# parasitics and the mode's constraints, and writes them out with every value resolved.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call layout,$(1))/final.odb constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl \
  $(flow_views_$(1))
	mkdir -p $$(@D) $(HANDOFF_LOG)/$(1)
	$$(call flow_env,$(1)) BUILD_DIR=$(call layout,$(1)) LEVEL=$(1) MODE=$(2) CORNER=$(3) ROLE=$(handoff_role_$(3)) SDC=constraints/$(1)_$(2).sdc \
	  DEF=$(call layout,$(1))/final.def SPEF=$(call layout,$(1))/final.spef OUTPUT=$$@ THREADS=$(HANDOFF_THREADS) \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOG)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(HANDOFF_LOG)/$(1)/sdc_$(2)_$(3).log | head -n 5; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
