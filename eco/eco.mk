# sources
# The released RTL, model and bench stay as they are, so that the release's
# database can be rebuilt. Each change is a patch applied to a copy of them,
# release 1.1's in build/eco/src, release 1.2's, after release 1.1's, in
# build/eco_header/src, and release 1.3's, after both, in build/eco_ready/src, which the
# ECOs' design files name. Patches apply with
# no fuzz, so a patch that has drifted from the sources fails.
ECO_PATCHES := eco/flag_mask.patch $(wildcard eco/flag_mask_tb.patch)
HEADER_PATCHES := $(ECO_PATCHES) eco/header_partition.patch $(wildcard eco/header_partition_tb.patch)
READY_PATCHES := $(HEADER_PATCHES) eco/ready_reset.patch $(wildcard eco/ready_reset_tb.patch)
ECO_SOURCES := $(sort $(shell find rtl model tb tests/cases -type f ! -name '*.pyc'))

.PHONY: eco-src eco-header-src eco-ready-src eco-mask eco-header eco-ready

eco-src: $(ECO_SRC)/patched.done

eco-header-src: $(HEADER_SRC)/patched.done

eco-ready-src: $(READY_SRC)/patched.done

# $(1) folder of the copy, $(2) patches
define eco_sources
$(1).sha: FORCE
	$$(call stamp,$(ECO_SOURCES) $(2),$(2))

$(1)/patched.done: $(1).sha
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(ECO_SOURCES) $(1)/
	for patch in $(2); do \
	  echo "applying $$$$patch"; \
	  patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$$$patch \
	    || { echo "FAIL $$$$patch does not apply to the released sources"; exit 1; }; \
	done
	touch $$@

# A rule that reads a patched file waits for the step above, which writes every one.
$(addprefix $(1)/,$(ECO_SOURCES)): | $(1)/patched.done ;
endef
$(eval $(call eco_sources,$(ECO_SRC),$(ECO_PATCHES)))
$(eval $(call eco_sources,$(HEADER_SRC),$(HEADER_PATCHES)))
$(eval $(call eco_sources,$(READY_SRC),$(READY_PATCHES)))

# synthesis of the patched tops
# The explicit rules here take the place of the pattern rules of the Makefile,
# whose stem would be eco/katherine_dtl.
ECO_RTL = $(filter $(ECO_SRC)/rtl/%,$(call design_field,$(TOP)_eco,design["files"]))
HEADER_RTL = $(filter $(HEADER_SRC)/rtl/%,$(call design_field,$(TOP)_eco_header,design["files"]))
READY_RTL = $(filter $(READY_SRC)/rtl/%,$(call design_field,$(TOP)_eco_ready,design["files"]))

# $(1) layout folder, $(2) folder of the sources, $(3) design file, $(4) name of the RTL list
define eco_synthesis
$(1)/synth.sha: FORCE $(2)/patched.done | $(KIT_DONE)
	$$(call stamp,$(3) $$($(4)) $$(call sdc_func,$(TOP)) $$(SYNTH_SDC_DIR)/sdc.tcl $$(SYNTH_SCRIPT) $(KIT)/inputs.sha,\
	  "$$(SYNTH_DONT_USE)" "$$(SYNTH_BLACKBOXES_$(TOP))" "$$(SYNTH_SETTINGS)")

$(1)/synth.v: $(1)/synth.sha
	rm -rf $$(@D)/synth
	mkdir -p $$(@D)/synth
	SYNTH_TOP=$(TOP) SYNTH_OUT=$$(@D) SYNTH_RTL="$$($(4))" \
	SYNTH_SDC=$$(call sdc_func,$(TOP)) \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(TOP))" SYNTH_RESETS="$$(call reset_ports,$(TOP))" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	  $$(call synth_run,$$(@D)/synth/synth)
	cat $$(@D)/synth/reports/summary.txt
endef
$(eval $(call eco_synthesis,$(ECO_BUILD),$(ECO_SRC),$(ECO_DESIGN),ECO_RTL))
$(eval $(call eco_synthesis,$(HEADER_BUILD),$(HEADER_SRC),$(HEADER_DESIGN),HEADER_RTL))
$(eval $(call eco_synthesis,$(READY_BUILD),$(READY_SRC),$(READY_DESIGN),READY_RTL))

# ECO layout
# Each step reads the database of the step before, starting from the released top's final
# database, and saves its own. The released database is only read.
ECO_START := $(BUILD)/$(TOP)/final.odb
ECO_COMMON := flow/katherine_dtl/eco_mask_common.tcl flow/katherine_dtl/eco_mask_budgets.tcl \
  $(addprefix flow/common/,kit.tcl stage.tcl chains.tcl)
eco_env = $(call flow_env,$(TOP)) BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/synth.v \
  RELEASED_NETLIST=$(call synth_netlist,$(TOP)) ECO_START=$(ECO_START)
eco_run = $(eco_env) THREADS=$(THREADS) $(PNR) flow/katherine_dtl/eco_mask_$(1).tcl > $(ECO_BUILD)/eco_$(1).log 2>&1 \
  || { tail -n 30 $(ECO_BUILD)/eco_$(1).log; exit 1; }

$(ECO_BUILD)/eco_netlist.sha: FORCE $(ECO_BUILD)/synth.v $(ECO_START) $(flow_views_$(TOP))
	$(call stamp,$(ECO_BUILD)/synth.v $(call synth_netlist,$(TOP)) $(BUILD)/$(TOP)/final.sha $(ABSTRACT)/views.sha \
	  $(call sdc_func,$(TOP)) $(ECO_COMMON) flow/katherine_dtl/eco_mask_netlist.tcl)

$(ECO_BUILD)/eco_netlist.odb: $(ECO_BUILD)/eco_netlist.sha
	$(call eco_run,netlist)

define eco_step
$(ECO_BUILD)/eco_$(1).sha: FORCE $(ECO_BUILD)/eco_$(2).odb
	$$(call stamp,$(ECO_BUILD)/eco_$(2).sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_$(1).tcl)

$(ECO_BUILD)/eco_$(1).odb: $(ECO_BUILD)/eco_$(1).sha
	$$(call eco_run,$(1))
endef
$(eval $(call eco_step,place,netlist))
$(eval $(call eco_step,scan,place))
$(eval $(call eco_step,route,scan))
$(eval $(call eco_step,hold,route))

# fill and the hand-off files of the ECO layout
$(ECO_BUILD)/final.sha: FORCE $(ECO_BUILD)/eco_hold.odb
	$(call stamp,$(ECO_BUILD)/eco_hold.sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_final.tcl flow/common/final.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha
	$(call eco_run,final)

$(addprefix $(ECO_BUILD)/,final.def final.v final.spef final.chains $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)): \
  $(ECO_BUILD)/final.odb ;

# timing views and abstract of the ECO's top, functional and shift, as for the released top
$(eval $(call views_level,$(TOP),$(ECO_BUILD)))
$(eval $(call views_shift_level,$(TOP),$(ECO_BUILD)))

# GDS, with the partition's as at the released top
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/stream.py $(gds_layouts_$(TOP))
	DEF=$(ECO_BUILD)/final.def GDS=$@ CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(gds_layouts_$(TOP))" \
	  $(eco_env) BLACK_BOXES="$(SRAM_CELLS)" $(PYTHON) flow/stream.py > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(ECO_BUILD)/gds.log

# The released flow's eco target is the ECO stage of both levels' own flow.
eco-mask: $(ECO_BUILD)/final.gds

# picture of the north strip around the cells that the change adds, signal wires left out
eco_components = awk '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" { print $$2 }' $(1) \
  | grep -vE '^(FILLER|TAP|DECAP)' | sort
$(ECO_BUILD)/eco_mask.png: $(ECO_BUILD)/final.odb flow/katherine_dtl/eco_mask_picture.tcl
	$(call eco_components,$(BUILD)/$(TOP)/final.def) > $(ECO_BUILD)/released.names
	$(call eco_components,$(ECO_BUILD)/final.def) > $(ECO_BUILD)/eco.names
	comm -13 $(ECO_BUILD)/released.names $(ECO_BUILD)/eco.names > $(ECO_BUILD)/added.names
	QT_QPA_PLATFORM=offscreen $(eco_env) DEF=$(ECO_BUILD)/final.def ADDED=$(ECO_BUILD)/added.names IMAGE=$@ \
	  $(OPENROAD) flow/katherine_dtl/eco_mask_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/picture.log; exit 1; }
	grep '^new cells' $(ECO_BUILD)/picture.log

# release 1.2 layout
# The header rule ECO starts from release 1.1's final database, with release 1.1's synthesis
# as the netlist that it changes. The database holds the released synthesis's cells under
# their own names and release 1.1's copies under theirs. The steps are release 1.1's, and the
# scan step runs only where the netlist step brings new registers or clock gates.
HEADER_START := $(ECO_BUILD)/final.odb
header_env = $(call flow_env,$(TOP)) BUILD_DIR=$(HEADER_BUILD) NETLIST=$(HEADER_BUILD)/synth.v \
  RELEASED_NETLIST=$(ECO_BUILD)/synth.v RELEASED_PREFIX=eco_ EARLIER_NETLIST=$(call synth_netlist,$(TOP)) \
  ECO_START=$(HEADER_START) ECO_PREFIX=eco_header_
header_run = $(header_env) THREADS=$(THREADS) $(PNR) flow/katherine_dtl/eco_mask_$(1).tcl > $(HEADER_BUILD)/eco_$(1).log 2>&1 \
  || { tail -n 30 $(HEADER_BUILD)/eco_$(1).log; exit 1; }

$(HEADER_BUILD)/eco_netlist.sha: FORCE $(HEADER_BUILD)/synth.v $(ECO_BUILD)/synth.v $(HEADER_START) $(flow_views_$(TOP))
	$(call stamp,$(HEADER_BUILD)/synth.v $(ECO_BUILD)/synth.v $(call synth_netlist,$(TOP)) $(ECO_BUILD)/final.sha \
	  $(ABSTRACT)/views.sha $(call sdc_func,$(TOP)) $(ECO_COMMON) flow/katherine_dtl/eco_mask_netlist.tcl)

$(HEADER_BUILD)/eco_netlist.odb: $(HEADER_BUILD)/eco_netlist.sha
	$(call header_run,netlist)

# $(1) step, $(2) step before
define header_step
$(HEADER_BUILD)/eco_$(1).sha: FORCE $(HEADER_BUILD)/eco_$(2).odb
	$$(call stamp,$(HEADER_BUILD)/eco_$(2).sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_$(1).tcl)

$(HEADER_BUILD)/eco_$(1).odb: $(HEADER_BUILD)/eco_$(1).sha
	$$(call header_run,$(1))
endef
$(eval $(call header_step,place,netlist))
$(eval $(call header_step,route,scan))
$(eval $(call header_step,hold,route))

# The scan step stitches new flops and is skipped, its database passed on unchanged, where the
# netlist step found no new register and made no clock gate.
$(HEADER_BUILD)/eco_scan.sha: FORCE $(HEADER_BUILD)/eco_place.odb
	$(call stamp,$(HEADER_BUILD)/eco_place.sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_scan.tcl)

$(HEADER_BUILD)/eco_scan.odb: $(HEADER_BUILD)/eco_scan.sha
	@test -s $(HEADER_BUILD)/reports/eco_netlist.registers
	@test -f $(HEADER_BUILD)/reports/eco_netlist.gates
	if grep -q '^new ' $(HEADER_BUILD)/reports/eco_netlist.registers || test -s $(HEADER_BUILD)/reports/eco_netlist.gates; then \
	  $(call header_run,scan); \
	else \
	  echo "scan step skipped: no new register or clock gate" | tee $(HEADER_BUILD)/eco_scan.log; \
	  cp $(HEADER_BUILD)/eco_place.odb $@; \
	fi

$(HEADER_BUILD)/final.sha: FORCE $(HEADER_BUILD)/eco_hold.odb
	$(call stamp,$(HEADER_BUILD)/eco_hold.sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_final.tcl flow/common/final.tcl)

$(HEADER_BUILD)/final.odb: $(HEADER_BUILD)/final.sha
	$(call header_run,final)

$(addprefix $(HEADER_BUILD)/,final.def final.v final.spef final.chains $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)): \
  $(HEADER_BUILD)/final.odb ;

$(eval $(call views_level,$(TOP),$(HEADER_BUILD)))
$(eval $(call views_shift_level,$(TOP),$(HEADER_BUILD)))

$(HEADER_BUILD)/final.gds: $(HEADER_BUILD)/final.odb flow/stream.py $(gds_layouts_$(TOP))
	DEF=$(HEADER_BUILD)/final.def GDS=$@ CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(gds_layouts_$(TOP))" \
	  $(header_env) BLACK_BOXES="$(SRAM_CELLS)" $(PYTHON) flow/stream.py > $(HEADER_BUILD)/gds.log 2>&1 \
	  || { tail -n 30 $(HEADER_BUILD)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(HEADER_BUILD)/gds.log

eco-header: $(HEADER_BUILD)/final.gds

# picture of the north strip, release 1.1's cells and release 1.2's in colours of their own
$(HEADER_BUILD)/eco_header.png: $(HEADER_BUILD)/final.odb $(ECO_BUILD)/final.odb flow/katherine_dtl/eco_header_picture.tcl
	$(call eco_components,$(BUILD)/$(TOP)/final.def) > $(HEADER_BUILD)/released.names
	$(call eco_components,$(ECO_BUILD)/final.def) > $(HEADER_BUILD)/earlier.names
	$(call eco_components,$(HEADER_BUILD)/final.def) > $(HEADER_BUILD)/eco.names
	comm -13 $(HEADER_BUILD)/released.names $(HEADER_BUILD)/earlier.names > $(HEADER_BUILD)/added_earlier.names
	comm -13 $(HEADER_BUILD)/earlier.names $(HEADER_BUILD)/eco.names > $(HEADER_BUILD)/added.names
	QT_QPA_PLATFORM=offscreen $(header_env) DEF=$(HEADER_BUILD)/final.def ADDED=$(HEADER_BUILD)/added.names \
	  ADDED_EARLIER=$(HEADER_BUILD)/added_earlier.names IMAGE=$@ \
	  $(OPENROAD) -gui flow/katherine_dtl/eco_header_picture.tcl > $(HEADER_BUILD)/picture.log 2>&1 \
	  || { tail -n 30 $(HEADER_BUILD)/picture.log; exit 1; }
	grep '^highlight' $(HEADER_BUILD)/picture.log

# the decoder's header paths in release 1.1's top and in release 1.2's
$(HEADER_BUILD)/reports/header_paths.txt: $(HEADER_BUILD)/final.odb $(ECO_BUILD)/final.odb flow/katherine_dtl/eco_header_paths.tcl
	rm -f $@
	$(header_env) DATABASE=$(ECO_BUILD)/final.odb SPEF=$(ECO_BUILD)/final.spef LABEL=before REPORT=$@ \
	  $(PNR) flow/katherine_dtl/eco_header_paths.tcl > $(HEADER_BUILD)/header_paths_before.log 2>&1 \
	  || { tail -n 30 $(HEADER_BUILD)/header_paths_before.log; exit 1; }
	$(header_env) DATABASE=$(HEADER_BUILD)/final.odb SPEF=$(HEADER_BUILD)/final.spef LABEL=after REPORT=$@ \
	  $(PNR) flow/katherine_dtl/eco_header_paths.tcl > $(HEADER_BUILD)/header_paths_after.log 2>&1 \
	  || { tail -n 30 $(HEADER_BUILD)/header_paths_after.log; exit 1; }
	cat $@

# release 1.3 layout
# The cmd_ready ECO starts from release 1.2's final database, with release 1.2's synthesis as
# the netlist that it changes, and the released synthesis's and release 1.1's before it. The
# change is the output port's logic, so that no register changes, and the scan step runs only
# where the netlist step brings new registers or clock gates.
READY_START := $(HEADER_BUILD)/final.odb
ready_env = $(call flow_env,$(TOP)) BUILD_DIR=$(READY_BUILD) NETLIST=$(READY_BUILD)/synth.v \
  RELEASED_NETLIST=$(HEADER_BUILD)/synth.v RELEASED_PREFIX=eco_header_ \
  EARLIER_NETLIST="$(call synth_netlist,$(TOP)) $(ECO_BUILD)/synth.v" EARLIER_PREFIXES=,eco_ \
  ECO_START=$(READY_START) ECO_PREFIX=eco_ready_
ready_run = $(ready_env) THREADS=$(THREADS) $(PNR) flow/katherine_dtl/eco_mask_$(1).tcl > $(READY_BUILD)/eco_$(1).log 2>&1 \
  || { tail -n 30 $(READY_BUILD)/eco_$(1).log; exit 1; }

$(READY_BUILD)/eco_netlist.sha: FORCE $(READY_BUILD)/synth.v $(HEADER_BUILD)/synth.v $(ECO_BUILD)/synth.v $(READY_START) \
  $(flow_views_$(TOP))
	$(call stamp,$(READY_BUILD)/synth.v $(HEADER_BUILD)/synth.v $(ECO_BUILD)/synth.v $(call synth_netlist,$(TOP)) \
	  $(HEADER_BUILD)/final.sha $(ABSTRACT)/views.sha $(call sdc_func,$(TOP)) $(ECO_COMMON) \
	  flow/katherine_dtl/eco_mask_netlist.tcl)

$(READY_BUILD)/eco_netlist.odb: $(READY_BUILD)/eco_netlist.sha
	$(call ready_run,netlist)

# $(1) step, $(2) step before
define ready_step
$(READY_BUILD)/eco_$(1).sha: FORCE $(READY_BUILD)/eco_$(2).odb
	$$(call stamp,$(READY_BUILD)/eco_$(2).sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_$(1).tcl)

$(READY_BUILD)/eco_$(1).odb: $(READY_BUILD)/eco_$(1).sha
	$$(call ready_run,$(1))
endef
$(eval $(call ready_step,place,netlist))
$(eval $(call ready_step,route,scan))
$(eval $(call ready_step,hold,route))

$(READY_BUILD)/eco_scan.sha: FORCE $(READY_BUILD)/eco_place.odb
	$(call stamp,$(READY_BUILD)/eco_place.sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_scan.tcl)

$(READY_BUILD)/eco_scan.odb: $(READY_BUILD)/eco_scan.sha
	@test -f $(READY_BUILD)/reports/eco_netlist.registers
	@test -f $(READY_BUILD)/reports/eco_netlist.gates
	if grep -q '^new ' $(READY_BUILD)/reports/eco_netlist.registers || test -s $(READY_BUILD)/reports/eco_netlist.gates; then \
	  $(call ready_run,scan); \
	else \
	  echo "scan step skipped: no new register or clock gate" | tee $(READY_BUILD)/eco_scan.log; \
	  cp $(READY_BUILD)/eco_place.odb $@; \
	fi

$(READY_BUILD)/final.sha: FORCE $(READY_BUILD)/eco_hold.odb
	$(call stamp,$(READY_BUILD)/eco_hold.sha $(ECO_COMMON) flow/katherine_dtl/eco_mask_final.tcl flow/common/final.tcl)

$(READY_BUILD)/final.odb: $(READY_BUILD)/final.sha
	$(call ready_run,final)

$(addprefix $(READY_BUILD)/,final.def final.v final.spef final.chains $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)): \
  $(READY_BUILD)/final.odb ;

$(eval $(call views_level,$(TOP),$(READY_BUILD)))
$(eval $(call views_shift_level,$(TOP),$(READY_BUILD)))

$(READY_BUILD)/final.gds: $(READY_BUILD)/final.odb flow/stream.py $(gds_layouts_$(TOP))
	DEF=$(READY_BUILD)/final.def GDS=$@ CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(gds_layouts_$(TOP))" \
	  $(ready_env) BLACK_BOXES="$(SRAM_CELLS)" $(PYTHON) flow/stream.py > $(READY_BUILD)/gds.log 2>&1 \
	  || { tail -n 30 $(READY_BUILD)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(READY_BUILD)/gds.log

eco-ready: $(READY_BUILD)/final.gds

# picture of the north strip, the cells of releases 1.1 and 1.2 and those of release 1.3 in
# colours of their own
$(READY_BUILD)/eco_ready.png: $(READY_BUILD)/final.odb $(HEADER_BUILD)/final.odb flow/katherine_dtl/eco_header_picture.tcl
	$(call eco_components,$(BUILD)/$(TOP)/final.def) > $(READY_BUILD)/released.names
	$(call eco_components,$(HEADER_BUILD)/final.def) > $(READY_BUILD)/earlier.names
	$(call eco_components,$(READY_BUILD)/final.def) > $(READY_BUILD)/eco.names
	comm -13 $(READY_BUILD)/released.names $(READY_BUILD)/earlier.names > $(READY_BUILD)/added_earlier.names
	comm -13 $(READY_BUILD)/earlier.names $(READY_BUILD)/eco.names > $(READY_BUILD)/added.names
	QT_QPA_PLATFORM=offscreen $(ready_env) DEF=$(READY_BUILD)/final.def ADDED=$(READY_BUILD)/added.names \
	  ADDED_EARLIER=$(READY_BUILD)/added_earlier.names IMAGE=$@ \
	  $(OPENROAD) -gui flow/katherine_dtl/eco_header_picture.tcl > $(READY_BUILD)/picture.log 2>&1 \
	  || { tail -n 30 $(READY_BUILD)/picture.log; exit 1; }
	grep '^highlight' $(READY_BUILD)/picture.log

# the cmd_ready paths in release 1.2's top and in release 1.3's
$(READY_BUILD)/reports/ready_paths.txt: $(READY_BUILD)/final.odb $(HEADER_BUILD)/final.odb flow/katherine_dtl/eco_ready_paths.tcl
	rm -f $@
	$(ready_env) DATABASE=$(HEADER_BUILD)/final.odb SPEF=$(HEADER_BUILD)/final.spef LABEL=before REPORT=$@ THREADS=$(THREADS) \
	  $(PNR) flow/katherine_dtl/eco_ready_paths.tcl > $(READY_BUILD)/ready_paths_before.log 2>&1 \
	  || { tail -n 30 $(READY_BUILD)/ready_paths_before.log; exit 1; }
	$(ready_env) DATABASE=$(READY_BUILD)/final.odb SPEF=$(READY_BUILD)/final.spef LABEL=after REPORT=$@ THREADS=$(THREADS) \
	  $(PNR) flow/katherine_dtl/eco_ready_paths.tcl > $(READY_BUILD)/ready_paths_after.log 2>&1 \
	  || { tail -n 30 $(READY_BUILD)/ready_paths_after.log; exit 1; }
	cat $@
