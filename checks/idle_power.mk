# idle standard-cell power against full load
OWN_CHECKS += idle_power

IDLE_POWER := $(BUILD)/idle_power
IDLE_POWER_LIMIT_PCT := 15
IDLE_POWER_BENCH := $(IDLE_POWER)/obj/bench
IDLE_POWER_TREE := $(IDLE_POWER)/tree/Vbench.tree.json
# The top's RTL and bench are those that are signed off (TOP_RTL and TOP_TB in the Makefile).
IDLE_POWER_FILES := $(patsubst rtl/%,$(TOP_RTL)/%,$(patsubst tb/%,$(TOP_TB)/%,\
  $(call design_field,$(TOP),design["files"] + design["bench"]["files"])))
IDLE_POWER_SOURCES := $(filter %_pkg.sv,$(IDLE_POWER_FILES)) $(TOP_TB)/$(KIT_SRAM).sv checks/idle_power_icg.sv \
  $(filter-out %_pkg.sv,$(IDLE_POWER_FILES))
IDLE_POWER_BENCH_TOP := $(call design_field,$(TOP),[design["bench"]["top"]])
IDLE_POWER_PLUSARGS := $(call design_field,$(TOP),[run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()])
IDLE_POWER_PARTITION_SCOPE := TOP.$(IDLE_POWER_BENCH_TOP).dut.g_part[0].u_partition
IDLE_POWER_TOP_SCOPE := TOP.$(IDLE_POWER_BENCH_TOP).dut

# final netlists and typical parasitics of both levels
IDLE_POWER_PARTITION_NETLIST ?= $(call layout,$(PARTITION))/final.v
IDLE_POWER_PARTITION_SPEF ?= $(call layout,$(PARTITION))/final_TT.spef
IDLE_POWER_TOP_NETLIST ?= $(call layout,$(TOP))/final.v
IDLE_POWER_TOP_SPEF ?= $(call layout,$(TOP))/final_TT.spef

# workload bench with activity files
# The trace keeps names with a leading underscore, and wide vectors and large
# arrays in full, since registers of every kind are looked up by name.
IDLE_POWER_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module $(IDLE_POWER_BENCH_TOP) --prefix Vbench -I$(TOP_TB) -I$(TOP_RTL)

$(IDLE_POWER_BENCH): $(IDLE_POWER_SOURCES) checks/idle_power_main.cpp designs/$(TOP).json $(TOP_SOURCES)
	@$(call check_files,idle_power,RTL and bench,$(IDLE_POWER_FILES))
	rm -rf $(IDLE_POWER)/obj
	mkdir -p $(IDLE_POWER)
	$(IDLE_POWER_VERILATOR) --cc --exe --build -j 2 -CFLAGS -O1 --output-split 20000 \
	  --trace-saif --trace-underscore --trace-max-array 4096 --trace-max-width 4096 \
	  --Mdir $(IDLE_POWER)/obj -o bench $(IDLE_POWER_SOURCES) checks/idle_power_main.cpp \
	  > $(IDLE_POWER)/build.log 2>&1 || { tail -n 20 $(IDLE_POWER)/build.log; exit 1; }

# declared ranges, since the trace numbers every vector from bit 0
$(IDLE_POWER_TREE): $(IDLE_POWER_SOURCES) designs/$(TOP).json $(TOP_SOURCES)
	@$(call check_files,idle_power,RTL and bench,$(IDLE_POWER_FILES))
	rm -rf $(@D)
	$(IDLE_POWER_VERILATOR) --json-only --Mdir $(@D) $(IDLE_POWER_SOURCES) > $(IDLE_POWER)/tree.log 2>&1 \
	  || { tail -n 20 $(IDLE_POWER)/tree.log; exit 1; }

idle_power_run = python3 checks/idle_power.py --bench $(IDLE_POWER_BENCH) --tree $(IDLE_POWER_TREE) \
  --plusargs "$(IDLE_POWER_PLUSARGS)" --windows $(1) --limit-pct $(IDLE_POWER_LIMIT_PCT) \
  --partition-scope '$(IDLE_POWER_PARTITION_SCOPE)' --top-scope '$(IDLE_POWER_TOP_SCOPE)' \
  --libs $(LIBS_TT) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --level $(PARTITION) $(IDLE_POWER_PARTITION_NETLIST) $(IDLE_POWER_PARTITION_SPEF) $(call sdc_func,$(PARTITION)) - - \
  --level $(TOP) $(IDLE_POWER_TOP_NETLIST) $(IDLE_POWER_TOP_SPEF) $(call sdc_func,$(TOP)) \
    $(call layout,$(PARTITION))/$(PARTITION)_TT.lib $(call layout,$(PARTITION))/$(PARTITION).lef \
  --out $(2)

.PHONY: check-idle_power check-idle_power-bad

check-idle_power: $(IDLE_POWER_BENCH) $(IDLE_POWER_TREE)
	@$(call check_files,idle_power,RTL and bench,$(IDLE_POWER_FILES))
	$(call idle_power_run,checks/idle_power.windows,$(IDLE_POWER)/design)

# the idle window replaced by the full-load window
check-idle_power-bad: $(IDLE_POWER_BENCH) $(IDLE_POWER_TREE)
	@$(call check_files,idle_power,RTL and bench,$(IDLE_POWER_FILES))
	! $(call idle_power_run,tests/cases/idle_power_full_as_idle.windows,$(IDLE_POWER)/bad) > $(IDLE_POWER)/bad.out 2>&1
	cat $(IDLE_POWER)/bad.out
	grep -qF "$$(cat tests/cases/idle_power_full_as_idle.expect)" $(IDLE_POWER)/bad.out
