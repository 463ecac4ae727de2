# four-state run of the top-level RTL from power-up

XCHECK_BUILD ?= build/checks/xcheck
XCHECK_TIMEOUT ?= 900
XCHECK_FILES = rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv)) \
               tb/cells/ICGx1_ASAP7_75t_R.sv tb/xcheck_tb.sv

# $(1): run name, $(2): extra files, $(3): roots
xcheck_run = mkdir -p $(XCHECK_BUILD) && printf '%s\n' $(XCHECK_FILES) $(2) > $(XCHECK_BUILD)/$(1).f && \
  start=$$(date +%s); \
  timeout $(XCHECK_TIMEOUT) poppy sim -f $(XCHECK_BUILD)/$(1).f $(foreach root,$(3),--top $(root)) --seed 1 \
    --timescale 1ns/1ps --threads 2 --cache $(XCHECK_BUILD)/cache > $(XCHECK_BUILD)/$(1).log 2>&1; \
  code=$$?; \
  grep '^XCHECK' $(XCHECK_BUILD)/$(1).log; \
  echo "xcheck $(1): exit $$code in $$(( $$(date +%s) - start )) s (log $(XCHECK_BUILD)/$(1).log)"

.PHONY: xcheck xcheck-bad

xcheck:
	@$(call xcheck_run,power_up,,xcheck_tb); \
	if [ $$code -eq 0 ] && grep '^XCHECK' $(XCHECK_BUILD)/power_up.log | tail -1 | grep -qx 'XCHECK PASS'; then \
	  echo "xcheck: PASS"; else echo "xcheck: FAIL"; exit 1; fi

# a time-out or a run that never reaches its verdict is no demonstration
xcheck-bad:
	@$(call xcheck_run,forced_unknown,tests/cases/xcheck_forced_unknown.sv,xcheck_tb xcheck_forced_unknown); \
	if [ $$code -eq 1 ] && grep -q '^XCHECK unknown hresp ' $(XCHECK_BUILD)/forced_unknown.log; then \
	  echo "xcheck-bad: the forced unknown was caught"; else echo "xcheck-bad: the check did not fail as it must"; exit 1; fi
