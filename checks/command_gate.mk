# the top's command clock gate in the idle window
# The gate opens only for the core reset, a command word in the buffer or the head register,
# or a pending or open operation. The workload run's idle window has none of these, so the
# gate must stay closed there.
OWN_CHECKS += command_gate

COMMAND_GATE := $(BUILD)/command_gate
COMMAND_GATE_LIMIT_PCT := 0.5
COMMAND_GATE_CASE := tests/cases/command_gate_stuck_enable
COMMAND_GATE_BAD_SOURCES = $(patsubst $(TOP_RTL)/%,$(COMMAND_GATE)/bad/rtl/%,$(IDLE_POWER_SOURCES))

# $(1) bench, $(2) output folder
command_gate_run = python3 checks/command_gate.py --bench $(1) --plusargs "$(IDLE_POWER_PLUSARGS)" \
  --scope '$(IDLE_POWER_TOP_SCOPE)' --net cmd_enable --window idle_start_ns idle_end_ns \
  --limit-pct $(COMMAND_GATE_LIMIT_PCT) --out $(2)

.PHONY: check-command_gate check-command_gate-bad

# The bench's rule is in idle_power.mk, which is included after this file, so the
# prerequisite is expanded in the second phase.
check-command_gate: $$(IDLE_POWER_BENCH)
	@$(call check_files,command_gate,RTL and bench,$(IDLE_POWER_FILES))
	$(call command_gate_run,$(IDLE_POWER_BENCH),$(COMMAND_GATE)/design)

# the enable's reset and decoder terms held at 1, a mutant that no port shows
check-command_gate-bad: $(TOP_SOURCES)
	@$(call check_files,command_gate,RTL and bench,$(IDLE_POWER_FILES))
	rm -rf $(COMMAND_GATE)/bad
	mkdir -p $(COMMAND_GATE)/bad
	cp -r $(TOP_RTL) $(COMMAND_GATE)/bad/rtl
	patch -s -p1 -d $(COMMAND_GATE)/bad < $(COMMAND_GATE_CASE).patch
	@$(call check_files,command_gate,patched RTL and bench,$(COMMAND_GATE_BAD_SOURCES))
	$(IDLE_POWER_VERILATOR) --cc --exe --build -j 2 -CFLAGS -O1 --output-split 20000 \
	  --trace-saif --trace-underscore --trace-max-array 4096 --trace-max-width 4096 \
	  --Mdir $(COMMAND_GATE)/bad/obj -o bench $(COMMAND_GATE_BAD_SOURCES) checks/idle_power_main.cpp \
	  > $(COMMAND_GATE)/bad/build.log 2>&1 || { tail -n 20 $(COMMAND_GATE)/bad/build.log; exit 1; }
	if $(call command_gate_run,$(COMMAND_GATE)/bad/obj/bench,$(COMMAND_GATE)/bad/run) > $(COMMAND_GATE)/bad.out 2>&1; then \
	  cat $(COMMAND_GATE)/bad.out; echo "$(COMMAND_GATE_CASE) passed the check, but must fail it"; exit 1; \
	fi
	cat $(COMMAND_GATE)/bad.out
	grep -qF "$$(cat $(COMMAND_GATE_CASE).expect)" $(COMMAND_GATE)/bad.out \
	  || { echo "$(COMMAND_GATE_CASE) failed without the expected line"; exit 1; }
