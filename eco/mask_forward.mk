# release 1.2's mask header on release 1.1's RTL
# Hosts write the release 1.2 form of FLAG_MASK before release 1.2 parts are used, so release
# 1.1 must load it too. mask-forward runs release 1.2's bench case mask_forward on release
# 1.1's RTL, with +release=1.1 for release 1.1's header rule in the bench's reference.
# mask-forward-bad runs it on a copy of that RTL with the fault of its case and succeeds only
# if the case fails there with the line that the case expects.
MASK_FORWARD := $(BUILD)/mask_forward
MASK_FORWARD_CASE := tests/cases/mask_forward_partition_six
MASK_FORWARD_PLUSARGS := +test=mask_forward +release=1.1 +seed=1
MASK_FORWARD_TOP = $(call design_field,$(TOP)_eco_header,[design["bench"]["top"]])
MASK_FORWARD_TB = $(filter $(HEADER_SRC)/tb/%,$(call design_field,$(TOP)_eco_header,design["bench"]["files"]))

# Packages come first, then the models of the SRAM and of the clock gate cell. $(1) is the
# RTL and the bench, $(2) the run folder. Only a last line of BENCH PASS passes.
mask_forward_sources = $(filter %_pkg.sv,$(1)) $(HEADER_SRC)/tb/$(KIT_SRAM).sv checks/clock_gate_cell.sv \
  $(filter-out %_pkg.sv,$(1))
mask_forward_run = { $(call rtl_bench,$(2),$(call mask_forward_sources,$(1)),$(MASK_FORWARD_TOP),$(MASK_FORWARD_PLUSARGS)); \
  status=$$?; grep -E '^(ERROR|BENCH)' $(2)/run.log | tail -n 5; \
  test $$status -eq 0 && test "$$(tail -n 1 $(2)/run.log)" = "BENCH PASS"; }

.PHONY: mask-forward mask-forward-bad

mask-forward: $(ECO_SRC)/patched.done $(HEADER_SRC)/patched.done
	@$(call mask_forward_run,$(ECO_RTL) $(MASK_FORWARD_TB),$(MASK_FORWARD)/rtl)

mask-forward-bad: $(ECO_SRC)/patched.done $(HEADER_SRC)/patched.done
	@test -s $(MASK_FORWARD_CASE).expect || { echo "FAIL $(MASK_FORWARD_CASE).expect is missing or empty"; exit 1; }
	@rm -rf $(MASK_FORWARD)/bad
	@mkdir -p $(MASK_FORWARD)/bad
	@cp -r $(ECO_SRC)/rtl $(MASK_FORWARD)/bad/rtl
	@patch -s -p1 --fuzz=0 -d $(MASK_FORWARD)/bad < $(MASK_FORWARD_CASE).patch
	@if $(call mask_forward_run,$(patsubst $(ECO_SRC)/%,$(MASK_FORWARD)/bad/%,$(ECO_RTL)) $(MASK_FORWARD_TB),$(MASK_FORWARD)/bad/run); then \
	  echo "FAIL $(MASK_FORWARD_CASE).patch passed mask_forward, but must fail it"; exit 1; \
	fi
	@grep -F "$$(cat $(MASK_FORWARD_CASE).expect)" $(MASK_FORWARD)/bad/run/run.log \
	  || { echo "FAIL mask_forward failed without the line of $(MASK_FORWARD_CASE).expect"; exit 1; }
