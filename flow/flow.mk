# layout of both levels
# Each stage reads the database that the stage before it saved. A stage's stamp
# holds its scripts, its constraints and the stamp of the stage before it, so a
# change reruns the flow from the first stage that it touches.
OPENROAD ?= openroad -no_init -exit
PLACE_THREADS := 8
VIEW_CORNERS := SS TT FF
view_role_SS := slow
view_role_TT := typical
view_role_FF := fast
ABSTRACT := $(BUILD)/$(PARTITION)
FLOW_COMMON := $(addprefix flow/common/,kit.tcl pins.tcl scan.tcl stage.tcl)
FLOW_LATE := $(addprefix flow/common/,chains.tcl clock.tcl)

.PHONY: floorplan place cts grt route eco final gds views checks

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(BUILD)/$(level)/place.png) $(BUILD)/$(TOP)/bumps.toml
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts.odb)
grt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/grt.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route.odb $(BUILD)/$(level)/route.png)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.png)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
views: $(foreach level,$(LEVELS),$(BUILD)/$(level)/views.done)

# The top sees the partition as a macro, through its abstract and the timing
# view of each corner.
flow_views_$(PARTITION) :=
flow_views_$(TOP) := $(ABSTRACT)/views.done
flow_env = FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) NETLIST=$(call synth_netlist,$(1)) SDC=$(call sdc_layout,$(1)) \
  $(if $(flow_views_$(1)),PARTITION_VIEWS=$(ABSTRACT) MACRO_LEFS="$(MACRO_LEFS) $(ABSTRACT)/$(PARTITION).lef" \
    LIBS_SS="$(LIBS_SS) $(ABSTRACT)/$(PARTITION)_SS.lib" LIBS_TT="$(LIBS_TT) $(ABSTRACT)/$(PARTITION)_TT.lib" \
    LIBS_FF="$(LIBS_FF) $(ABSTRACT)/$(PARTITION)_FF.lib")
flow_run = $(call flow_env,$(1)) THREADS=$(3) $(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
flow_picture = QT_QPA_PLATFORM=offscreen $(call flow_env,$(1)) DEF=$(BUILD)/$(1)/$(2).def IMAGE=$(BUILD)/$(1)/$(2).png \
  $(OPENROAD) flow/picture.tcl > $(BUILD)/$(1)/$(2).picture.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(2).picture.log; exit 1; }

define flow_level
$(BUILD)/$(1)/floorplan.sha: FORCE $(call synth_netlist,$(1)) $(flow_views_$(1)) | $(KIT_DONE)
	$$(call stamp,$(call synth_netlist,$(1)) $(call sdc_func,$(1)) $(call sdc_layout,$(1)) $(FLOW_COMMON) flow/$(1)/setup.tcl \
	  flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(KIT)/inputs.sha $(if $(flow_views_$(1)),$(ABSTRACT)/views.sha),"$(PNR)")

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

# after placement
# Scan stitching and the clock tree, global routing, detailed routing, the timing ECO on the
# routed database and fill each save their database and DEF. Each stage starts from the
# database of the one before, so a change to one stage's script reruns that stage and those
# after it.
define late_stage
$(BUILD)/$(1)/$(2).sha: FORCE $(BUILD)/$(1)/$(3).odb
	$$(call stamp,$(BUILD)/$(1)/$(3).sha flow/$(1)/$(2).tcl $(FLOW_LATE) $(4),$(PLACE_THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	$$(call flow_run,$(1),$(2),$(PLACE_THREADS))
endef
$(foreach level,$(LEVELS),$(eval $(call late_stage,$(level),cts,place)))
$(foreach level,$(LEVELS),$(eval $(call late_stage,$(level),grt,cts)))
$(foreach level,$(LEVELS),$(eval $(call late_stage,$(level),route,grt)))
$(foreach level,$(LEVELS),$(eval $(call late_stage,$(level),eco,route,flow/common/eco.tcl)))
$(foreach level,$(LEVELS),$(eval $(call late_stage,$(level),final,eco,flow/common/final.tcl)))

# files that the final stage and the views stage write beside their results
define side_files
$(addprefix $(BUILD)/$(1)/,final.def final.v final.spef $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)): \
  $(BUILD)/$(1)/final.odb ;
endef
$(foreach level,$(LEVELS),$(eval $(call side_files,$(level))))

$(BUILD)/%/route.png: $(BUILD)/%/route.odb flow/picture.tcl
	$(call flow_picture,$*,route)

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl
	$(call flow_picture,$*,final)

# GDS
# The top's GDS takes the partition's, and the kit's SRAM stays an empty cell of its name.
gds_layouts_$(PARTITION) :=
gds_layouts_$(TOP) := $(BUILD)/$(PARTITION)/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/stream.py $$(gds_layouts_$$*)
	DEF=$(BUILD)/$*/final.def GDS=$@ CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(gds_layouts_$*)" \
	  $(call flow_env,$*) BLACK_BOXES="$(SRAM_CELLS)" $(PYTHON) flow/stream.py > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(BUILD)/$*/gds.log

# bump feed points
# The sign-off drop analysis feeds the top at these points on its M9 straps.
$(BUILD)/$(TOP)/bumps.toml: $(BUILD)/$(TOP)/place.odb flow/$(TOP)/bumps.tcl
	$(call flow_env,$(TOP)) DEF=$(BUILD)/$(TOP)/place.def BUMPS=$@ $(OPENROAD) flow/$(TOP)/bumps.tcl \
	  > $(BUILD)/$(TOP)/bumps.log 2>&1 || { tail -n 30 $(BUILD)/$(TOP)/bumps.log; exit 1; }

# views
# Each level's abstract and timing views are written from its final database with its
# extracted parasitics, so that the level above sees the layout that it integrates. Each
# corner's timing view is written in a session of its own, from constraints without the
# driving cell, which would otherwise be counted into every arc.
# $(1) level, $(2) folder of its final layout
define views_level
$(2)/views.sha: FORCE $(2)/final.odb
	$$(call stamp,$(2)/final.sha flow/common/views.tcl $(PNR_ABSTRACT_LEF) $(call sdc_func,$(1)),\
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(view_role_$(corner))))

$(2)/views.done: $(2)/views.sha
	grep -v set_driving_cell $(call sdc_func,$(1)) > $(2)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) SIGNOFF_ROLE=$(view_role_$(corner)) LEVEL=$(1) \
	  $(call flow_env,$(1)) BUILD_DIR=$(2) SDC=$(2)/views.sdc \
	  THREADS=$(THREADS) $(PNR) flow/common/views.tcl > $(2)/views_$(corner).log 2>&1 \
	  || { tail -n 30 $(2)/views_$(corner).log; exit 1; };)
	touch $$@

$(addprefix $(2)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).arrival)): $(2)/views.done ;
endef
$(foreach level,$(LEVELS),$(eval $(call views_level,$(level),$(BUILD)/$(level))))

# shift-mode views
# The die times scan shift through each instance from these. They are written like the
# functional views, from the shift constraints less the driving cell, and the top reads the
# partition's shift views in place of its functional ones. The shift constraints source the
# functional ones, so the session gets one file with that text inlined.
SHIFT_VIEW_CORNERS := SS FF
sdc_shift = constraints/$(1)_shift.sdc
shift_views_$(PARTITION) :=
shift_views_$(TOP) := $(ABSTRACT)/views_shift.done
shift_view_env = FLOW_DIR=flow BUILD_DIR=$(2) LEVEL=$(1) SDC=$(2)/views_shift.sdc \
  $(if $(shift_views_$(1)),MACRO_LEFS="$(MACRO_LEFS) $(ABSTRACT)/$(PARTITION).lef" \
    $(foreach corner,$(SHIFT_VIEW_CORNERS),LIBS_$(corner)="$(LIBS_$(corner)) $(ABSTRACT)/$(PARTITION)_shift_$(corner).lib"))

.PHONY: views-shift
views-shift: $(foreach level,$(LEVELS),$(call layout,$(level))/views_shift.done)

# $(1) level, $(2) folder of its final layout
define views_shift_level
$(2)/views_shift.sha: FORCE $(2)/final.odb $(shift_views_$(1))
	$$(call stamp,$(2)/final.sha flow/common/views_shift.tcl $(call sdc_func,$(1)) $(call sdc_shift,$(1)) \
	  $(if $(shift_views_$(1)),$(ABSTRACT)/views_shift.sha),$(foreach corner,$(SHIFT_VIEW_CORNERS),$(corner)=$(view_role_$(corner))))

$(2)/views_shift.done: $(2)/views_shift.sha
	awk -v functional=$(call sdc_func,$(1)) '/^source .*_func\.sdc/ { while ((getline line < functional) > 0) \
	  if (line !~ /set_driving_cell/) print line; next } { print }' $(call sdc_shift,$(1)) > $(2)/views_shift.sdc
	grep -q '^set constraint_mode shift' $(2)/views_shift.sdc
	grep -q '^create_clock' $(2)/views_shift.sdc
	! grep -qE 'set_driving_cell|_func\.sdc' $(2)/views_shift.sdc
	$(foreach corner,$(SHIFT_VIEW_CORNERS),CORNER=$(corner) SIGNOFF_ROLE=$(view_role_$(corner)) $(call shift_view_env,$(1),$(2)) \
	  THREADS=$(THREADS) $(PNR) flow/common/views_shift.tcl > $(2)/views_shift_$(corner).log 2>&1 \
	  || { tail -n 30 $(2)/views_shift_$(corner).log; exit 1; };)
	touch $$@

$(addprefix $(2)/$(1)_shift_,$(addsuffix .lib,$(SHIFT_VIEW_CORNERS))): $(2)/views_shift.done ;
endef
$(foreach level,$(LEVELS),$(eval $(call views_shift_level,$(level),$(BUILD)/$(level))))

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

# SRAM paths
# The worst slack of the paths from and to the partition's SRAMs at each corner, under the
# derate with which the layout was made and under the functional constraints, one session a
# corner. TT takes the slow role, as sign-off's hold check there does.
sram_path_role_SS := slow
sram_path_role_TT := slow
sram_path_role_FF := fast
$(BUILD)/$(PARTITION)/reports/sram_paths.txt: $(BUILD)/$(PARTITION)/final.odb flow/common/sram_paths.tcl \
  $(call sdc_func,$(PARTITION)) $(call sdc_layout,$(PARTITION))
	rm -f $@
	$(foreach sdc,layout:$(call sdc_layout,$(PARTITION)) func:$(call sdc_func,$(PARTITION)),$(foreach corner,SS TT FF,\
	  $(call flow_env,$(PARTITION)) SDC=$(lastword $(subst :, ,$(sdc))) LABEL=$(firstword $(subst :, ,$(sdc))) \
	  CORNER=$(corner) SIGNOFF_ROLE=$(sram_path_role_$(corner)) LEVEL=$(PARTITION) REPORT=$@ THREADS=$(THREADS) \
	  $(PNR) flow/common/sram_paths.tcl > $(BUILD)/$(PARTITION)/sram_paths_$(corner).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(PARTITION)/sram_paths_$(corner).log; rm -f $@; exit 1; };))
	cat $@
