# release 1.4 layout
# The clock slew ECO moves the partition's clock buffers whose input slew, extracted with the
# kit's via resistance, is over the aim (flow/dtl_partition/eco_clock.tcl), on the released
# partition's final database, which is only read. The partition's hand-off files, views and
# GDS are written in SLEW_PARTITION, extracted with the via resistance. Release 1.3's top is
# not changed: SLEW_TOP holds its final database, DEF and netlist as they are, its parasitics
# extracted again with the via resistance, its views read with the new partition's, and its
# GDS streamed with the new partition's. SLEW_PARTITION and SLEW_TOP are named in the
# Makefile.
SLEW_START := $(BUILD)/$(PARTITION)/final.odb
SLEW_COMMON := $(addprefix flow/common/,kit.tcl stage.tcl chains.tcl clock_slews.tcl) $(PLATFORM_DIR)/setRC.tcl \
  flow/$(PARTITION)/setup.tcl
SLEW_EXTRACT := flow/common/extract.tcl flow/common/cut_resistance.tcl $(PLATFORM_DIR)/rcx_patterns.rules
slew_partition_env = $(call flow_env,$(PARTITION)) BUILD_DIR=$(SLEW_PARTITION) SDC=$(call sdc_func,$(PARTITION)) \
  ECO_START=$(SLEW_START)
# $(1) script, $(2) parasitics it reads
slew_run = $(slew_partition_env) SPEF_IN=$(2) THREADS=$(THREADS) $(PNR) flow/$(PARTITION)/$(1).tcl \
  > $(SLEW_PARTITION)/$(1).log 2>&1 || { tail -n 30 $(SLEW_PARTITION)/$(1).log; exit 1; }
# OpenROAD's extraction: $(1) DEF, $(2) SPEF, $(3) log, $(4) macro LEFs
openroad_extract = FLOW_DIR=flow DEF=$(1) SPEF=$(2) MACRO_LEFS="$(4)" $(OPENROAD) flow/common/extract.tcl > $(3) 2>&1 \
  || { tail -n 30 $(3); rm -f $(2); exit 1; }

.PHONY: eco-slew

# OpenROAD's parasitics of the released partition
$(SLEW_PARTITION)/released.spef: $(BUILD)/$(PARTITION)/final.def $(SLEW_EXTRACT)
	@mkdir -p $(@D)
	$(call openroad_extract,$<,$@,$(SLEW_PARTITION)/released_extract.log,$(MACRO_LEFS))

$(SLEW_PARTITION)/eco_clock.sha: FORCE $(SLEW_START) $(SLEW_PARTITION)/released.spef
	$(call stamp,$(BUILD)/$(PARTITION)/final.sha $(SLEW_PARTITION)/released.spef $(call sdc_func,$(PARTITION)) \
	  $(SLEW_COMMON) flow/$(PARTITION)/eco_clock.tcl,$(THREADS))

$(SLEW_PARTITION)/eco_clock.odb: $(SLEW_PARTITION)/eco_clock.sha
	$(call slew_run,eco_clock,$(SLEW_PARTITION)/released.spef)

$(SLEW_PARTITION)/eco_clock.def: $(SLEW_PARTITION)/eco_clock.odb ;

$(SLEW_PARTITION)/eco_clock.spef: $(SLEW_PARTITION)/eco_clock.def $(SLEW_EXTRACT)
	$(call openroad_extract,$<,$@,$(SLEW_PARTITION)/eco_clock_extract.log,$(MACRO_LEFS))

$(SLEW_PARTITION)/final.sha: FORCE $(SLEW_PARTITION)/eco_clock.spef
	$(call stamp,$(SLEW_PARTITION)/eco_clock.sha $(SLEW_PARTITION)/eco_clock.spef $(SLEW_COMMON) \
	  flow/$(PARTITION)/eco_clock_final.tcl flow/common/final.tcl)

$(SLEW_PARTITION)/final.odb: $(SLEW_PARTITION)/final.sha
	$(call slew_run,eco_clock_final,$(SLEW_PARTITION)/eco_clock.spef)

$(addprefix $(SLEW_PARTITION)/,final.def final.v final.spef final.chains $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)): \
  $(SLEW_PARTITION)/final.odb ;

# views and GDS of the partition, as for the released one
$(eval $(call views_level,$(PARTITION),$(SLEW_PARTITION)))
$(eval $(call views_shift_level,$(PARTITION),$(SLEW_PARTITION)))

$(SLEW_PARTITION)/final.gds: $(SLEW_PARTITION)/final.odb flow/stream.py
	DEF=$(SLEW_PARTITION)/final.def GDS=$@ CELL_GDS="$(CELL_GDS)" MACRO_GDS="" \
	  $(slew_partition_env) BLACK_BOXES="$(SRAM_CELLS)" $(PYTHON) flow/stream.py > $(SLEW_PARTITION)/gds.log 2>&1 \
	  || { tail -n 30 $(SLEW_PARTITION)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLEW_PARTITION)/gds.log

# release 1.4's top: release 1.3's final database, DEF, netlist, scan chains and parasitics,
# copied as they are, with the new partition's views and GDS
SLEW_TOP_COPIES := final.odb final.def final.v final.chains final.spef

$(SLEW_TOP)/final.sha: FORCE $(READY_BUILD)/final.odb $(SLEW_PARTITION)/views.done
	$(call stamp,$(READY_BUILD)/final.sha $(SLEW_PARTITION)/final.sha $(SLEW_PARTITION)/views.sha)

$(SLEW_TOP)/final.odb: $(SLEW_TOP)/final.sha
	rm -f $(addprefix $(SLEW_TOP)/,$(SLEW_TOP_COPIES) $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef))
	cp $(addprefix $(READY_BUILD)/,$(filter-out final.odb,$(SLEW_TOP_COPIES))) $(SLEW_TOP)/
	$(foreach corner,$(VIEW_CORNERS),ln -s final.spef $(SLEW_TOP)/final_$(corner).spef;)
	cp $(READY_BUILD)/final.odb $@

$(addprefix $(SLEW_TOP)/,$(filter-out final.odb,$(SLEW_TOP_COPIES)) $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)): \
  $(SLEW_TOP)/final.odb ;

# The top's views and GDS take the new partition's views: the view rules are written with
# the partition's folder in ABSTRACT, which is then set back for the released layouts.
ABSTRACT := $(SLEW_PARTITION)
$(eval $(call views_level,$(TOP),$(SLEW_TOP)))
$(eval $(call views_shift_level,$(TOP),$(SLEW_TOP)))
ABSTRACT := $(BUILD)/$(PARTITION)
$(SLEW_TOP)/views_shift.sha: $(SLEW_PARTITION)/views_shift.done
$(SLEW_TOP)/final.gds: private ABSTRACT := $(SLEW_PARTITION)

$(SLEW_TOP)/final.gds: $(SLEW_TOP)/final.odb flow/stream.py $(SLEW_PARTITION)/final.gds
	DEF=$(SLEW_TOP)/final.def GDS=$@ CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(SLEW_PARTITION)/final.gds" \
	  $(call flow_env,$(TOP)) BUILD_DIR=$(SLEW_TOP) BLACK_BOXES="$(SRAM_CELLS)" $(PYTHON) flow/stream.py \
	  > $(SLEW_TOP)/gds.log 2>&1 || { tail -n 30 $(SLEW_TOP)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLEW_TOP)/gds.log

eco-slew: $(SLEW_PARTITION)/final.gds $(SLEW_TOP)/final.gds

# picture of the moved buffer's corner of the partition
$(SLEW_PARTITION)/eco_slew.png: $(SLEW_PARTITION)/final.odb flow/$(PARTITION)/eco_clock_picture.tcl
	QT_QPA_PLATFORM=offscreen $(slew_partition_env) DEF=$(SLEW_PARTITION)/final.def \
	  MOVES=$(SLEW_PARTITION)/reports/eco_clock.moves IMAGE=$@ \
	  $(OPENROAD) -gui flow/$(PARTITION)/eco_clock_picture.tcl > $(SLEW_PARTITION)/picture.log 2>&1 \
	  || { tail -n 30 $(SLEW_PARTITION)/picture.log; exit 1; }
	grep '^highlight' $(SLEW_PARTITION)/picture.log
