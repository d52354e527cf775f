# layout of both levels
# Each stage reads the database that the stage before it saved. A stage's stamp
# holds its scripts, its constraints and the stamp of the stage before it, so a
# change reruns the flow from the first stage that it touches.
OPENROAD ?= openroad -no_init -exit
PLACE_THREADS := 8
ABSTRACT_CORNERS := SS TT FF
abstract_role_SS := slow
abstract_role_TT := typical
abstract_role_FF := fast
ABSTRACT := $(BUILD)/$(PARTITION)
FLOW_COMMON := $(addprefix flow/common/,kit.tcl pins.tcl scan.tcl stage.tcl)
FLOW_LATE := $(addprefix flow/common/,chains.tcl clock.tcl)

.PHONY: floorplan place cts grt route abstract checks

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(BUILD)/$(level)/place.png) $(BUILD)/$(TOP)/bumps.toml
cts: $(BUILD)/$(PARTITION)/cts.odb
grt: $(BUILD)/$(PARTITION)/grt.odb
route: $(BUILD)/$(PARTITION)/route.odb $(BUILD)/$(PARTITION)/route.png
abstract: $(ABSTRACT)/abstract.done

# The top sees the partition as a macro, through its abstract and the timing
# view of each corner.
flow_views_$(PARTITION) :=
flow_views_$(TOP) := $(ABSTRACT)/abstract.done
flow_env = FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) NETLIST=$(call synth_netlist,$(1)) SDC=$(call sdc_func,$(1)) \
  $(if $(flow_views_$(1)),MACRO_LEFS="$(MACRO_LEFS) $(ABSTRACT)/$(PARTITION).lef" \
    LIBS_SS="$(LIBS_SS) $(ABSTRACT)/$(PARTITION)_SS.lib" LIBS_TT="$(LIBS_TT) $(ABSTRACT)/$(PARTITION)_TT.lib" \
    LIBS_FF="$(LIBS_FF) $(ABSTRACT)/$(PARTITION)_FF.lib")
flow_run = $(call flow_env,$(1)) THREADS=$(3) $(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
flow_picture = QT_QPA_PLATFORM=offscreen $(call flow_env,$(1)) DEF=$(BUILD)/$(1)/$(2).def IMAGE=$(BUILD)/$(1)/$(2).png \
  $(OPENROAD) flow/picture.tcl > $(BUILD)/$(1)/$(2).picture.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(2).picture.log; exit 1; }

define flow_level
$(BUILD)/$(1)/floorplan.sha: FORCE $(call synth_netlist,$(1)) $(flow_views_$(1)) | $(KIT_DONE)
	$$(call stamp,$(call synth_netlist,$(1)) $(call sdc_func,$(1)) $(FLOW_COMMON) flow/$(1)/setup.tcl \
	  flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(KIT)/inputs.sha $(if $(flow_views_$(1)),$(ABSTRACT)/abstract.sha),"$(PNR)")

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$(call flow_run,$(1),floorplan,$(THREADS))

$(BUILD)/$(1)/place.sha: FORCE $(BUILD)/$(1)/floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/floorplan.sha flow/$(1)/place.tcl,$(PLACE_THREADS))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	$$(call flow_run,$(1),place,$(PLACE_THREADS))

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/picture.tcl
	$$(call flow_picture,$(1),place)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

# partition after placement
# Scan stitching and the clock tree, global routing and detailed routing each save their
# database and DEF. Detailed routing starts from the database of global routing, so a
# change to the routing script alone reruns only that stage.
define late_stage
$(BUILD)/$(PARTITION)/$(1).sha: FORCE $(BUILD)/$(PARTITION)/$(2).odb
	$$(call stamp,$(BUILD)/$(PARTITION)/$(2).sha flow/$(PARTITION)/$(1).tcl $(FLOW_LATE),$(PLACE_THREADS))

$(BUILD)/$(PARTITION)/$(1).odb: $(BUILD)/$(PARTITION)/$(1).sha
	$$(call flow_run,$(PARTITION),$(1),$(PLACE_THREADS))
endef
$(eval $(call late_stage,cts,place))
$(eval $(call late_stage,grt,cts))
$(eval $(call late_stage,route,grt))

$(BUILD)/$(PARTITION)/route.png: $(BUILD)/$(PARTITION)/route.odb flow/picture.tcl
	$(call flow_picture,$(PARTITION),route)

# bump feed points
# The sign-off drop analysis feeds the top at these points on its M9 straps.
$(BUILD)/$(TOP)/bumps.toml: $(BUILD)/$(TOP)/place.odb flow/$(TOP)/bumps.tcl
	$(call flow_env,$(TOP)) DEF=$(BUILD)/$(TOP)/place.def BUMPS=$@ $(OPENROAD) flow/$(TOP)/bumps.tcl \
	  > $(BUILD)/$(TOP)/bumps.log 2>&1 || { tail -n 30 $(BUILD)/$(TOP)/bumps.log; exit 1; }

# partition views
# The views are written from the routed partition with its extracted parasitics, so the
# top sees the partition's own clock insertion. Each corner's timing view is written in a
# session of its own, from constraints without the driving cell, which would otherwise be
# counted into every arc.
$(ABSTRACT)/abstract.sha: FORCE $(BUILD)/$(PARTITION)/route.odb
	$(call stamp,$(BUILD)/$(PARTITION)/route.sha flow/$(PARTITION)/abstract.tcl $(call sdc_func,$(PARTITION)),\
	  $(foreach corner,$(ABSTRACT_CORNERS),$(corner)=$(abstract_role_$(corner))))

$(ABSTRACT)/abstract.done: $(ABSTRACT)/abstract.sha
	grep -v set_driving_cell $(call sdc_func,$(PARTITION)) > $(ABSTRACT)/abstract.sdc
	$(foreach corner,$(ABSTRACT_CORNERS),CORNER=$(corner) SIGNOFF_ROLE=$(abstract_role_$(corner)) \
	  $(call flow_env,$(PARTITION)) SDC=$(ABSTRACT)/abstract.sdc \
	  THREADS=$(THREADS) $(PNR) flow/$(PARTITION)/abstract.tcl > $(ABSTRACT)/abstract_$(corner).log 2>&1 \
	  || { tail -n 30 $(ABSTRACT)/abstract_$(corner).log; exit 1; };)
	touch $@

# floorplan targets
# The check holds each placed level to the floorplan and scan targets. Each case
# in tests/cases is a partition layout that must fail it, with the line that its
# .expect file gives.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.expect))

checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	@$(foreach level,$(LEVELS),LEVEL=$(level) STAGE=place DEF=$(BUILD)/$(level)/place.def $(call flow_env,$(level)) \
	  $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/$(level)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(BUILD)/$(level)/check_floorplan.log; exit 1; }; \
	  tail -n 1 $(BUILD)/$(level)/check_floorplan.log;)
	@for case in $(FLOORPLAN_CASES); do \
	  base=$${case%.expect}; \
	  if LEVEL=$(PARTITION) STAGE=place DEF=$$base.def $(call flow_env,$(PARTITION)) \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/$$(basename $$base).log 2>&1; then \
	    echo "$$base passed the check, but must fail it"; exit 1; \
	  fi; \
	  if ! grep -qF "$$(cat $$case)" $(BUILD)/$$(basename $$base).log; then \
	    echo "$$base failed without the expected line: $$(cat $$case)"; exit 1; \
	  fi; \
	  echo "$$base fails as expected"; \
	done
