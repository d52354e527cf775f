# gate-level simulation
# Netlists run in four states from an unknown start, with the kit's cell models
# and without their timing, on two threads. $(1) is the run folder, which holds
# files.f, $(2) the bench's top and $(3) its plusargs.
GATESIM_THREADS := 2
GATESIM_SECONDS := 1800
gatesim = ( cd $(1) && timeout $(GATESIM_SECONDS) $(SIM) sim -nospecify --threads $(GATESIM_THREADS) \
  -f files.f --top $(2) $(3) > run.log 2>&1 )
