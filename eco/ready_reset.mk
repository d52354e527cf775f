# release 1.3's ready_reset case on release 1.2's RTL
# Release 1.2 drives cmd_ready from its register alone, so that the word offered at the first
# edge after the assertion of core_rst_n is accepted. ready-reset-bad runs release 1.3's bench
# case ready_reset on release 1.2's RTL and succeeds only if the case fails there with the
# line of its case.
READY_RESET := $(BUILD)/ready_reset
READY_RESET_CASE := tests/cases/ready_reset_release_1_2
READY_RESET_PLUSARGS := +test=ready_reset +seed=1
READY_RESET_TOP = $(call design_field,$(TOP)_eco_ready,[design["bench"]["top"]])
READY_RESET_TB = $(filter $(READY_SRC)/tb/%,$(call design_field,$(TOP)_eco_ready,design["bench"]["files"]))

# Packages come first, then the models of the SRAM and of the clock gate cell.
ready_reset_sources = $(filter %_pkg.sv,$(1)) $(READY_SRC)/tb/$(KIT_SRAM).sv checks/clock_gate_cell.sv \
  $(filter-out %_pkg.sv,$(1))

.PHONY: ready-reset-bad

ready-reset-bad: $(HEADER_SRC)/patched.done $(READY_SRC)/patched.done
	@test -s $(READY_RESET_CASE).expect || { echo "FAIL $(READY_RESET_CASE).expect is missing or empty"; exit 1; }
	@rm -rf $(READY_RESET)/release_1_2
	@if $(call rtl_bench,$(READY_RESET)/release_1_2,$(call ready_reset_sources,$(HEADER_RTL) $(READY_RESET_TB)),$(READY_RESET_TOP),$(READY_RESET_PLUSARGS)) \
	  && test "$$(tail -n 1 $(READY_RESET)/release_1_2/run.log)" = "BENCH PASS"; then \
	  echo "FAIL ready_reset passed on release 1.2's RTL, but must fail"; exit 1; \
	fi
	@grep -E '^(ERROR|BENCH)' $(READY_RESET)/release_1_2/run.log | tail -n 5
	@grep -F "$$(cat $(READY_RESET_CASE).expect)" $(READY_RESET)/release_1_2/run.log \
	  || { echo "FAIL ready_reset failed without the line of $(READY_RESET_CASE).expect"; exit 1; }
