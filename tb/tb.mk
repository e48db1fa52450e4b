# Testbench build and runs

BENCH_DIR := build/bench
BENCH_SEED ?= 1
BENCH_RUNS := workload fence_races responses retire_ecc pruner_lookups reductions config_ahb liveness revive_fence \
  revive_second resets_fabric resets_reference drain random
BENCH_FILES := rtl/plf_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/pruner/*.sv) \
  $(wildcard rtl/top/*.sv) $(wildcard tb/models/*.v) $(wildcard model/*.sv) $(wildcard tb/*.sv)

$(BENCH_DIR)/plf_tb: $(BENCH_FILES)
	verilator --binary --timing -O2 -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module plf_tb -CFLAGS -O2 -Mdir $(BENCH_DIR) -o plf_tb $(BENCH_FILES)

# Run every test, print its verdict and time, and fail if any run fails
.PHONY: bench
bench: $(BENCH_DIR)/plf_tb
	@failed=0; begin=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/plf_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if grep -q "^BENCH PASS$$" $(BENCH_DIR)/$$run.log && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $(BENCH_DIR)/$$run.log; \
	  then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf "%-18s %s %6.1f s\n" $$run $$verdict $$(echo "$$end - $$start" | bc); \
	  grep "^FIGURE request_rate\|^FIGURE lookup_rate" $(BENCH_DIR)/$$run.log || true; \
	done; \
	printf "%-18s %6.1f s\n" total $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	exit $$failed
