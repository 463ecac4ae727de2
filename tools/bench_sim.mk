# top-level testbench in Poppy, four-state; include after tb/bench.mk
# each run compiles and runs at once: poppy sim -f FILES.f --top slc_tb --seed N +plusargs

POPPY ?= poppy
POPPY_SEED ?= 1

.PHONY: bench-poppy

bench-poppy: $(BENCH_BUILD)/files.f
	mkdir -p $(BENCH_BUILD)/poppy
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  $(POPPY) sim -f $(BENCH_BUILD)/files.f --top slc_tb --seed $${seed:-$(POPPY_SEED)} --timescale 1ns/1ps \
	    --threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy/cache $(call bench_plusargs,$$run) \
	    > $(BENCH_BUILD)/poppy/$$run.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  if [ $$code -eq 0 ] && grep -v '^\s*$$' $(BENCH_BUILD)/poppy/$$run.log | grep 'BENCH' | tail -1 | grep -qx 'BENCH PASS' \
	     && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/poppy/$$run.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %-5s %6.2f s (exit %d)\n' $$run $$verdict $$(echo "$$end - $$start" | bc) $$code; \
	done; exit $$status
