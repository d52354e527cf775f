FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
SYNTH_THREADS ?= 8

PARTITION := dtl_partition
TOP := katherine_dtl
LEVELS := $(PARTITION) $(TOP)

.PHONY: all kit synth floorplan place checks clean FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.NOTINTERMEDIATE:

all: place

# releases
# Sign-off, the own checks and the hand-off read release 1.4 by default: the partition after
# its clock slew ECO (eco/clock_slew.mk) on its released final database, and release 1.3's
# top with that partition's views and GDS. Release 1.3's top is the cmd_ready ECO (eco/eco.mk)
# on release 1.2's final database, with the sources patched for all three changes. Release
# 1.2's top is the header rule ECO on release 1.1's final database, and release 1.1's the flag
# mask ECO on the released top's. The partition and the released top are built as before, and
# each ECO starts from the layout before it. TOP_LAYOUT=ready, header, eco or released reads
# release 1.3's, 1.2's, 1.1's or the released top and its sources, with the released partition.
TOP_LAYOUT ?= slew
ifneq ($(filter-out slew ready header eco released,$(TOP_LAYOUT))$(words $(TOP_LAYOUT)),1)
$(error TOP_LAYOUT is slew, ready, header, eco or released, not '$(TOP_LAYOUT)')
endif
ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/eco/$(TOP)
ECO_DESIGN := designs/$(TOP)_eco.json
HEADER_SRC := $(BUILD)/eco_header/src
HEADER_BUILD := $(BUILD)/eco_header/$(TOP)
HEADER_DESIGN := designs/$(TOP)_eco_header.json
READY_SRC := $(BUILD)/eco_ready/src
READY_BUILD := $(BUILD)/eco_ready/$(TOP)
READY_DESIGN := designs/$(TOP)_eco_ready.json
SLEW_PARTITION := $(BUILD)/eco_slew/$(PARTITION)
SLEW_TOP := $(BUILD)/eco_slew/$(TOP)
top_folder_released := $(BUILD)/$(TOP)
top_folder_eco := $(ECO_BUILD)
top_folder_header := $(HEADER_BUILD)
top_folder_ready := $(READY_BUILD)
top_folder_slew := $(SLEW_TOP)
top_suffix_eco := _eco
top_suffix_header := _eco_header
top_suffix_ready := _eco_ready
top_suffix_slew := _eco_slew
top_sources_eco := $(ECO_SRC)
top_sources_header := $(HEADER_SRC)
top_sources_ready := $(READY_SRC)
top_sources_slew := $(READY_SRC)
top_sources := $(top_sources_$(TOP_LAYOUT))
# each level's folder of the final layout, and the name of its sign-off configuration
layout_$(PARTITION) := $(if $(filter slew,$(TOP_LAYOUT)),$(SLEW_PARTITION),$(BUILD)/$(PARTITION))
layout_$(TOP) := $(top_folder_$(TOP_LAYOUT))
layout = $(layout_$(1))
signoff_name_$(PARTITION) := $(PARTITION)$(if $(filter slew,$(TOP_LAYOUT)),_eco_slew)
signoff_name_$(TOP) := $(TOP)$(top_suffix_$(TOP_LAYOUT))
# the top's RTL folder and bench folder as signed off, and the step that writes them
TOP_RTL := $(if $(top_sources),$(top_sources)/rtl,rtl)
TOP_TB := $(if $(top_sources),$(top_sources)/tb,tb)
TOP_SOURCES := $(if $(top_sources),$(top_sources)/patched.done)

include tools/tools.mk

# content stamps
# A stamp holds the checksum of a stage's inputs and is rewritten only when that
# checksum changes, so stages follow content and not file dates. $(1) lists the
# input files and $(2) the settings that also shape the result.
# The scratch files carry the shell's process number, since two make runs can
# check the same stamp at once (CI runs several goals side by side).
define stamp
	@mkdir -p $(@D)
	@scratch=$@.$$$$; sha256sum $(1) > $$scratch.files \
	  && { sed 's/ .*//' $$scratch.files; printf '%s\n' $(2); } | sha256sum > $$scratch.new \
	  && rm $$scratch.files \
	  && if cmp -s $$scratch.new $@; then rm $$scratch.new; else mv $$scratch.new $@; fi
endef

# kit sources
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_CORNERS := SS TT FF
KIT_VTS := RVT LVT SLVT
KIT_CELL_LIBS = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_SRAM := fakeram_256x64
KIT_CELL_LEF_SOURCES := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS_SOURCES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_SOURCES := $(foreach corner,$(KIT_CORNERS),$(call KIT_CELL_LIBS,$(corner))) \
  $(KIT_LIB_DIR)/$(KIT_SRAM).lib $(PLATFORM_DIR)/lef/$(KIT_SRAM).lef \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/rcx_patterns.rules \
  $(KIT_CELL_LEF_SOURCES) $(KIT_GDS_SOURCES)

# kit views, for synthesis and flow/flow.mk
# Every view lands in build/kit. LIBS_SS, LIBS_TT and LIBS_FF list the Liberty
# files of one corner, RVT first and the SRAM last, since the first file sets
# the units. The SRAM has a typical view only, which every corner reuses.
KIT := $(BUILD)/kit
KIT_DONE := $(KIT)/kit.done
MAX_TRANSITION_PS := 75
kit_view = $(KIT)/lib/$(notdir $(patsubst %.gz,%,$(1)))
LIBS_SS := $(foreach lib,$(call KIT_CELL_LIBS,SS),$(call kit_view,$(lib))) $(KIT)/lib/$(KIT_SRAM).lib
LIBS_TT := $(foreach lib,$(call KIT_CELL_LIBS,TT),$(call kit_view,$(lib))) $(KIT)/lib/$(KIT_SRAM).lib
LIBS_FF := $(foreach lib,$(call KIT_CELL_LIBS,FF),$(call kit_view,$(lib))) $(KIT)/lib/$(KIT_SRAM).lib
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach lef,$(KIT_CELL_LEF_SOURCES),$(KIT)/lef/$(notdir $(lef)))
MACRO_LEFS := $(KIT)/lef/$(KIT_SRAM).lef
CELL_GDS := $(foreach gds,$(KIT_GDS_SOURCES),$(KIT)/gds/$(notdir $(gds)))
SRAM_CELLS := $(KIT_SRAM)
export PLATFORM_DIR LIBS_SS LIBS_TT LIBS_FF TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS

kit: $(KIT_DONE)

# The cell libraries carry 320 ps as their slew limit. It becomes 75 ps, so
# that repair in synthesis and layout works to the specification's limit.
# The SRAM view is in ns. The technology LEF gets the sheet resistance of every
# routing layer from the kit's extraction rules (kilohm per um at the minimum
# width), because it has none and the grid on M8 and M9 needs it for the drop.
define KIT_LEF_RESISTANCE
BEGIN {
  while ((getline line < rules) > 0) {
    split(line, field, " ")
    if (field[1] == "Metal" && field[3] == "RESOVER" && field[4] == "0") {
      getline line < rules
      split(line, table, " ")
      getline line < rules
      split(line, row, " ")
      sheet["M" field[2]] = row[4] * table[5] * 1000
    }
  }
}
/^LAYER / { layer = $$2 }
{ print }
/TYPE ROUTING/ && (layer in sheet) && !(layer in written) {
  printf "  RESISTANCE RPERSQ %.4f ;\n", sheet[layer]
  written[layer] = 1
}
endef
export KIT_LEF_RESISTANCE

$(KIT)/inputs.sha: FORCE
	$(call stamp,$(KIT_SOURCES),$(MAX_TRANSITION_PS) "$$KIT_LEF_RESISTANCE")

$(KIT_DONE): $(KIT)/inputs.sha
	rm -rf $(KIT)/lib $(KIT)/lef $(KIT)/gds
	mkdir -p $(KIT)/lib $(KIT)/lef $(KIT)/gds
	for lib in $(foreach corner,$(KIT_CORNERS),$(call KIT_CELL_LIBS,$(corner))); do \
	  name=$$(basename $$lib .gz); \
	  gzip -dcf $$lib > $(KIT)/lib/$$name.source || exit 1; \
	  sed -E 's/(max_transition[[:space:]]*:[[:space:]]*)[0-9.]+/\1$(MAX_TRANSITION_PS)/' \
	    $(KIT)/lib/$$name.source > $(KIT)/lib/$$name || exit 1; \
	  rm $(KIT)/lib/$$name.source; \
	done
	sed -E 's/(max_transition[[:space:]]*:[[:space:]]*)[0-9.]+/\10.0$(MAX_TRANSITION_PS)/' \
	  $(KIT_LIB_DIR)/$(KIT_SRAM).lib > $(KIT)/lib/$(KIT_SRAM).lib
	awk -v rules=$(PLATFORM_DIR)/rcx_patterns.rules "$$KIT_LEF_RESISTANCE" \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(TECH_LEF)
	test $$(grep -c 'RESISTANCE RPERSQ' $(TECH_LEF)) -eq 9
	! grep -hE 'max_transition[[:space:]]*:' $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) | grep -vE ':[[:space:]]*(75|0\.075);'
	cp $(KIT_CELL_LEF_SOURCES) $(PLATFORM_DIR)/lef/$(KIT_SRAM).lef $(KIT)/lef/
	cp $(KIT_GDS_SOURCES) $(KIT)/gds/
	touch $@

# synthesis
# Each level reads its RTL list from designs/<level>.json. The top takes the
# partition as a black box, since the partition is hardened on its own.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
design_field = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' designs/$(1).json)
rtl_files = $(filter rtl/%,$(call design_field,$(1),design["files"]))
reset_ports = $(call design_field,$(1),[design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []])
SYNTH_BLACKBOXES_$(PARTITION) :=
SYNTH_BLACKBOXES_$(TOP) := $(PARTITION)
synth_netlist = $(BUILD)/$(1)/synth.v
sdc_func = constraints/$(1)_func.sdc
# The partition's layout stages read the SRAM derate with which its layout was made (see
# constraints/dtl_partition_layout.sdc), so that the released layout rebuilds. Everything
# else reads the functional constraints.
sdc_layout_$(PARTITION) := constraints/$(PARTITION)_layout.sdc
sdc_layout_$(TOP) := $(call sdc_func,$(TOP))
sdc_layout = $(sdc_layout_$(1))

synth: $(foreach level,$(LEVELS),$(call synth_netlist,$(level)))

$(BUILD)/%/synth.sha: FORCE | $(KIT_DONE)
	$(call stamp,designs/$*.json $(call rtl_files,$*) $(call sdc_func,$*) $(SYNTH_SDC_DIR)/sdc.tcl $(SYNTH_SCRIPT) $(KIT)/inputs.sha,\
	  "$(SYNTH_DONT_USE)" "$(SYNTH_BLACKBOXES_$*)" "$(SYNTH_SETTINGS)")

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha
	rm -rf $(@D)/synth
	mkdir -p $(@D)/synth
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(call rtl_files,$*)" \
	SYNTH_SDC=$(call sdc_func,$*) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_RESETS="$(call reset_ports,$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(call synth_run,$(@D)/synth/synth)
	cat $(@D)/synth/reports/summary.txt

# layout
# flow/flow.mk builds floorplan, placement and the later stages from the
# netlists above, with the kit views, $(PNR) and the stamp macro.
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/clock_report.mk
include flow/handoff.mk
else
floorplan place checks:
	@echo "flow/flow.mk is missing, so there is no layout flow yet"
	@exit 1
endif

-include ci.mk
include checks/checks.mk
include eco/eco.mk
include eco/mask_forward.mk
include eco/ready_reset.mk
include eco/clock_slew.mk
include tests/model/model.mk

clean:
	rm -rf $(KIT) $(foreach level,$(LEVELS),$(BUILD)/$(level))
