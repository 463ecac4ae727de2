# top-level testbench: build and run every run in Verilator
# include from the project root; RTL_FILES may be set to another design of the same ports

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 0.689

RTL_FILES ?= rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv))
BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_R.sv model/slc_model.sv $(sort $(wildcard tb/slc_tb_*.sv)) tb/slc_tb.sv

# one entry per run, words joined by commas
BENCH_RUNS = test=workload test=misses,seed=1 test=misses,seed=2 test=ecc test=retention test=reset_core \
             test=reset_fabric test=registers test=review test=reissue test=reissue_pair test=second_miss_wr \
             test=second_miss_ww test=second_miss_own test=second_miss_probe test=stuck_tag_slots \
             test=write_registers test=line_release test=reset_write_back test=write_register_banks \
             test=line_release_all test=victim_wait test=poison_inject test=tag_inject_invalid

# buffer lines holding row groups, which the two revisions treat apart
BENCH_HOLD_RUNS = test=line_holds test=line_resets

# shell text that turns $$run into its plusargs
bench_plusargs = +$$(echo $(1) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench bench-build bench-list

$(BENCH_BUILD)/files.f: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $@

# $(1) build folder holding files.f; gcc spends many minutes optimizing the root's largest file, so it is compiled
# with the slow-path files
define BENCH_VERILATE
	verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --top-module slc_tb \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --Mdir $(1)/verilator -f $(1)/files.f > $(1)/verilator.log 2>&1 \
	  || { tail -40 $(1)/verilator.log; exit 1; }
	big=$$(ls -S $(1)/verilator/Vslc_tb___024root__*.cpp | grep -v Slow | head -1 | xargs basename | sed 's/\.cpp$$//'); \
	  sed -i "/^  $$big \\\\$$/d; s/^VM_CLASSES_SLOW += \\\\$$/&\n  $$big \\\\/" $(1)/verilator/Vslc_tb_classes.mk
	$(MAKE) -s -C $(1)/verilator -f Vslc_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(1)/verilator.log 2>&1 || { tail -40 $(1)/verilator.log; exit 1; }
endef

# $(1) binary, $(2) log folder, $(3) runs, $(4) width of the run column; a run passes when its last line is
# BENCH PASS
define BENCH_RUN
	mkdir -p $(2)
	@status=0; for run in $(3); do \
	  start=$$(date +%s.%N); \
	  $(1) $(call bench_plusargs,$$run) +verilator+quiet > $(2)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  summary=$$(grep -v '^- ' $(2)/$$run.log | tail -2 | head -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$run.log; then \
	    verdict=pass; else verdict=FAIL; status=1; summary="$$last"; fi; \
	  printf '%-$(4)s %-5s %6.2f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) "$$summary"; \
	  grep -h '^FIGURE' $(2)/$$run.log | grep -v ' cycles ' | sed 's/^/    /'; \
	done; exit $$status
endef

$(BENCH_BUILD)/verilator/Vslc_tb: $(BENCH_BUILD)/files.f
	$(call BENCH_VERILATE,$(BENCH_BUILD))

bench-build: $(BENCH_BUILD)/verilator/Vslc_tb

# every run, then a summary
bench: bench-build
	$(call BENCH_RUN,$(BENCH_BUILD)/verilator/Vslc_tb,$(BENCH_BUILD)/logs,$(BENCH_RUNS) $(BENCH_HOLD_RUNS),22)

bench-list:
	@for run in $(BENCH_RUNS); do echo "$(call bench_plusargs,$$run)"; done

# the data partition's own testbench, which drives its ports as the tag and the top would; it is the partition's
# bench of record, and its workload run gives the partition's power
DATA_SEED_RUNS = seed=1 seed=2,fills=any
DATA_BENCH_RUNS = test=workload $(DATA_SEED_RUNS) test=poison
data_bench_rtl = $(1)/slc_pkg.sv $(1)/slc_clock_gate.sv $(1)/slc_sync.sv $(1)/slc_reset_sync.sv \
  $(1)/slc_ecc72_encode.sv $(1)/slc_ecc72_decode.sv $(1)/slc_sram_data.sv $(1)/slc_sram_check.sv \
  $(addprefix $(1)/,$(notdir $(sort $(wildcard rtl/slc_data_*.sv)))) $(1)/slc_data.sv
DATA_BENCH_FILES = $(call data_bench_rtl,rtl) \
  macros/fakeram_256x128.sv macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/slc_data_tb.sv

# $(1) build folder, $(2) RTL folder, $(3) files
define DATA_BENCH_BUILD
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module slc_data_tb -I$(2) \
	  --x-initial unique --x-assign unique -j $(BENCH_THREADS) --Mdir $(1) $(3) \
	  > $(1)/verilator.log 2>&1 || { tail -40 $(1)/verilator.log; exit 1; }
endef

# $(1) binary, $(2) log folder, $(3) runs; a run passes when its last line is BENCH PASS
define DATA_BENCH_RUN
	@status=0; for run in $(3); do \
	  start=$$(date +%s.%N); \
	  $(1) $(call bench_plusargs,$$run) +verilator+quiet > $(2)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$run.log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-32s %-5s %6.2f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) "$$last"; \
	done; exit $$status
endef

.PHONY: bench-data bench-data-eco

$(BENCH_BUILD)/data/Vslc_data_tb: $(DATA_BENCH_FILES)
	$(call DATA_BENCH_BUILD,$(BENCH_BUILD)/data,rtl,$(DATA_BENCH_FILES))

bench-data: $(BENCH_BUILD)/data/Vslc_data_tb
	$(call DATA_BENCH_RUN,$<,$(BENCH_BUILD)/data,$(DATA_BENCH_RUNS))

# the ECO revision: the same runs on the patched copy that make eco-rtl writes, with the ECO's retention rule
DATA_ECO_RTL = build/eco/rtl
comma := ,
DATA_ECO_RUNS = $(addsuffix $(comma)revision=eco,$(DATA_BENCH_RUNS))
DATA_ECO_FILES = $(call data_bench_rtl,$(DATA_ECO_RTL)) $(filter-out rtl/%,$(DATA_BENCH_FILES))

$(BENCH_BUILD)/data-eco/Vslc_data_tb: $(DATA_ECO_RTL).stamp $(filter-out $(DATA_ECO_RTL)/%,$(DATA_ECO_FILES))
	$(call DATA_BENCH_BUILD,$(BENCH_BUILD)/data-eco,$(DATA_ECO_RTL),$(DATA_ECO_FILES))

bench-data-eco: $(BENCH_BUILD)/data-eco/Vslc_data_tb
	$(call DATA_BENCH_RUN,$<,$(BENCH_BUILD)/data-eco,$(DATA_ECO_RUNS))

# each revision's check must catch the other revision's RTL: a crossed run passes only when it fails, and only on
# ret_req; the workload run keeps retention off, so only the seed runs are crossed
define DATA_BENCH_CROSS
	@mkdir -p $(2); status=0; for run in $(3); do \
	  $(1) $(call bench_plusargs,$$run) +verilator+quiet > $(2)/$$run.log 2>&1; \
	  summary=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  errors=$$(echo "$$summary" | sed -n 's/^BENCH FAIL .*: \([0-9]*\) errors, \([0-9]*\) of them on ret_req$$/\1 \2/p'); \
	  set -- $$errors; \
	  if [ -n "$$errors" ] && [ "$$1" -gt 0 ] && [ "$$1" = "$$2" ]; then verdict=caught; \
	  else verdict=MISSED; status=1; fi; \
	  printf '%-40s %-6s %s\n' "$(4) $$run" $$verdict "$${1:-no} mismatches"; \
	  grep -m1 '^BENCH FAIL .* ret_req ' $(2)/$$run.log | sed 's/^/    /'; \
	done; exit $$status
endef

.PHONY: bench-data-crossed

DATA_CROSSED_RUNS = $(addsuffix $(comma)revision=eco,$(DATA_SEED_RUNS))

bench-data-crossed: $(BENCH_BUILD)/data/Vslc_data_tb $(BENCH_BUILD)/data-eco/Vslc_data_tb
	$(call DATA_BENCH_CROSS,$(BENCH_BUILD)/data/Vslc_data_tb,$(BENCH_BUILD)/data/crossed,$(DATA_CROSSED_RUNS),base RTL)
	$(call DATA_BENCH_CROSS,$(BENCH_BUILD)/data-eco/Vslc_data_tb,$(BENCH_BUILD)/data-eco/crossed,$(DATA_SEED_RUNS),ECO RTL)

# the top-level testbench on the ECO revision: every run on the patched copy that make eco-rtl writes, with the
# ECO's retention rule
BENCH_ECO_BUILD = $(BENCH_BUILD)/eco
BENCH_ECO_RUNS = $(addsuffix $(comma)revision=eco,$(BENCH_RUNS) $(BENCH_HOLD_RUNS))

.PHONY: bench-eco bench-crossed

$(BENCH_ECO_BUILD)/files.f: $(DATA_ECO_RTL).stamp $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_ECO_BUILD)
	printf '%s\n' $(patsubst rtl/%,$(DATA_ECO_RTL)/%,$(RTL_FILES)) $(BENCH_FILES) > $@

$(BENCH_ECO_BUILD)/verilator/Vslc_tb: $(BENCH_ECO_BUILD)/files.f
	$(call BENCH_VERILATE,$(BENCH_ECO_BUILD))

bench-eco: $(BENCH_ECO_BUILD)/verilator/Vslc_tb
	$(call BENCH_RUN,$<,$(BENCH_ECO_BUILD)/logs,$(BENCH_ECO_RUNS),36)

# each revision's hold checks must catch the other revision's RTL, on ret_req alone
bench-crossed: $(BENCH_BUILD)/verilator/Vslc_tb $(BENCH_ECO_BUILD)/verilator/Vslc_tb
	$(call DATA_BENCH_CROSS,$(BENCH_BUILD)/verilator/Vslc_tb,$(BENCH_BUILD)/crossed,$(addsuffix $(comma)revision=eco,$(BENCH_HOLD_RUNS)),base RTL)
	$(call DATA_BENCH_CROSS,$(BENCH_ECO_BUILD)/verilator/Vslc_tb,$(BENCH_ECO_BUILD)/crossed,$(BENCH_HOLD_RUNS),ECO RTL)
