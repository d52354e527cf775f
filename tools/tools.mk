# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := high
SYNTH_LEAK_PRICE := 0.3
SYNTH_SDC_DIR := /opt/signoff
SYNTH_SETTINGS := $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)
export SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_SDC_DIR
synth_run = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT) > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }; \
  sed -n 's/^Note: \[FLOW-040\] /estimate: /p' $(1).log >> $(@D)/reports/summary.txt

# place and route
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck
