# top-level testbench: build and run every run in Verilator
# include from the project root; RTL_FILES may be set to another design of the same ports

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 0.689

RTL_FILES ?= rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv))
BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_R.sv model/slc_model.sv $(sort $(wildcard tb/slc_tb_*.sv)) tb/slc_tb.sv

# one entry per run, words joined by commas
BENCH_RUNS = test=workload test=misses,seed=1 test=misses,seed=2 test=ecc test=retention test=reset_core \
             test=reset_fabric test=registers test=review

# shell text that turns $$run into its plusargs
bench_plusargs = +$$(echo $(1) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench bench-build bench-list

$(BENCH_BUILD)/files.f: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $@

# gcc spends many minutes optimizing the root's largest file, so it is compiled with the slow-path files
$(BENCH_BUILD)/verilator/Vslc_tb: $(BENCH_BUILD)/files.f
	verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --top-module slc_tb \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --Mdir $(BENCH_BUILD)/verilator -f $(BENCH_BUILD)/files.f > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/verilator.log; exit 1; }
	big=$$(ls -S $(BENCH_BUILD)/verilator/Vslc_tb___024root__*.cpp | grep -v Slow | head -1 | xargs basename | sed 's/\.cpp$$//'); \
	  sed -i "/^  $$big \\\\$$/d; s/^VM_CLASSES_SLOW += \\\\$$/&\n  $$big \\\\/" $(BENCH_BUILD)/verilator/Vslc_tb_classes.mk
	$(MAKE) -s -C $(BENCH_BUILD)/verilator -f Vslc_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(BENCH_BUILD)/verilator.log 2>&1 || { tail -40 $(BENCH_BUILD)/verilator.log; exit 1; }

bench-build: $(BENCH_BUILD)/verilator/Vslc_tb

# every run, then a summary; a run passes when its last line is BENCH PASS
bench: bench-build
	mkdir -p $(BENCH_BUILD)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/Vslc_tb $(call bench_plusargs,$$run) +verilator+quiet > $(BENCH_BUILD)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/logs/$$run.log | tail -1); \
	  summary=$$(grep -v '^- ' $(BENCH_BUILD)/logs/$$run.log | tail -2 | head -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/logs/$$run.log; then \
	    verdict=pass; else verdict=FAIL; status=1; summary="$$last"; fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) "$$summary"; \
	  grep -h '^FIGURE' $(BENCH_BUILD)/logs/$$run.log | grep -v ' cycles ' | sed 's/^/    /'; \
	done; exit $$status

bench-list:
	@for run in $(BENCH_RUNS); do echo "$(call bench_plusargs,$$run)"; done

# the data partition's own testbench, which drives its ports as the tag and the top would
DATA_BENCH_RUNS = seed=1 seed=2,fills=any
DATA_BENCH_FILES = rtl/slc_pkg.sv rtl/slc_clock_gate.sv rtl/slc_sync.sv rtl/slc_reset_sync.sv rtl/slc_ecc72_encode.sv \
  rtl/slc_ecc72_decode.sv rtl/slc_sram_data.sv rtl/slc_sram_check.sv $(sort $(wildcard rtl/slc_data_*.sv)) rtl/slc_data.sv \
  macros/fakeram_256x128.sv macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/slc_data_tb.sv

.PHONY: bench-data

$(BENCH_BUILD)/data/Vslc_data_tb: $(DATA_BENCH_FILES)
	mkdir -p $(BENCH_BUILD)/data
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module slc_data_tb -Irtl \
	  --x-initial unique --x-assign unique -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/data $(DATA_BENCH_FILES) \
	  > $(BENCH_BUILD)/data/verilator.log 2>&1 || { tail -40 $(BENCH_BUILD)/data/verilator.log; exit 1; }

bench-data: $(BENCH_BUILD)/data/Vslc_data_tb
	@status=0; for run in $(DATA_BENCH_RUNS); do \
	  $(BENCH_BUILD)/data/Vslc_data_tb $(call bench_plusargs,$$run) +verilator+quiet > $(BENCH_BUILD)/data/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/data/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/data/$$run.log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-22s %-5s %s\n' $$run $$verdict "$$last"; \
	done; exit $$status
