# RTL bench runs
# A bench runs on RTL in four states, from the project's root, where it finds its data files.
# $(1) is the run folder, which gets files.f and run.log, $(2) the sources in compile order,
# $(3) the bench's top and $(4) its plusargs. The status is the simulator's, or the time-out's.
RTL_BENCH_THREADS := 2
RTL_BENCH_SECONDS := 600
RTL_BENCH_TIMESCALE := 1ns/1ps
rtl_bench = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f \
  && timeout $(RTL_BENCH_SECONDS) $(SIM) sim --threads $(RTL_BENCH_THREADS) --build-threads $(RTL_BENCH_THREADS) \
    --timescale $(RTL_BENCH_TIMESCALE) -f $(1)/files.f --top $(3) $(4) > $(1)/run.log 2>&1
