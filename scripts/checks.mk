# checks beyond the sign-off command, on the last complete sign-off run of each level

include tools/xcheck.mk

CHECKS_BUILD ?= build/checks
CHECKS_INPUTS = $(CHECKS_BUILD)/signoff
CHECKS_TIMEOUT ?= 1800
CHECKS_SIGNOFF ?= build/signoff
FLAT_CORNERS ?= SS FF
CLOCK_CORNERS ?= SS

.PHONY: checks checks-bad checks-snapshot flat-timing scan-shift clock-check slvt \
        flat-timing-bad scan-shift-bad clock-check-bad slvt-bad

checks: flat-timing scan-shift clock-check xcheck

checks-bad: flat-timing-bad scan-shift-bad clock-check-bad xcheck-bad slvt-bad

# a sign-off run rewrites its outputs as it goes, so the checks read a copy taken once its report is written. The
# constraints as each timing session read them name the registers that its port delays count from.
checks-snapshot:
	@for level in slc_data slc_tag slc_top; do \
	  run=$(CHECKS_SIGNOFF)/$$level; copy=$(CHECKS_INPUTS)/$$level; \
	  if [ ! -f $$run/report.json ]; then \
	    if [ -d $$copy ]; then echo "snapshot: $$level has no finished sign-off run, the last copy stays"; \
	    else echo "snapshot: $$level has no finished sign-off run"; fi; continue; fi; \
	  if [ -n "$$(find $$run/layout/final.v $$run/parasitics $$run/timing -newer $$run/report.json 2>/dev/null)" ]; then \
	    echo "snapshot: $$level is being signed off, the last copy stays"; continue; fi; \
	  if ! python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	      sys.exit('parasitics' not in report['checks'] or 'parasitics' in report['not_run'])" $$run/report.json; then \
	    echo "snapshot: the last sign-off run of $$level extracted no parasitics, the last copy stays"; continue; fi; \
	  timing=$$(cd $$run && find timing -name effective.sdc 2>/dev/null); \
	  if [ -z "$$timing" ]; then \
	    echo "snapshot: the last sign-off run of $$level kept no timing constraints, the last copy stays"; continue; fi; \
	  if cmp -s $$run/report.json $$copy/report.json && [ -n "$$(find $$copy/timing -name effective.sdc 2>/dev/null)" ]; then \
	    echo "snapshot: $$level unchanged"; continue; fi; \
	  rm -rf $$copy.part && mkdir -p $$copy.part/layout $$copy.part/parasitics && \
	  cp -p $$run/layout/final.v $$copy.part/layout/ && cp -p $$run/parasitics/*.spef $$copy.part/parasitics/ && \
	  for sdc in $$timing; do mkdir -p $$copy.part/$$(dirname $$sdc) && cp -p $$run/$$sdc $$copy.part/$$sdc || exit 1; done && \
	  cp -p $$run/report.json $$copy.part/ && rm -rf $$copy && mv $$copy.part $$copy && \
	  echo "snapshot: $$level copied from $$run"; \
	done

# the top when it has been signed off, with both partitions under it, or else each partition alone
checks_tops = if [ -f $(CHECKS_INPUTS)/slc_top/layout/final.v ]; then echo slc_top; \
  else for level in slc_data slc_tag; do [ -f $(CHECKS_INPUTS)/$$level/layout/final.v ] && echo $$level; done; fi

# the first level with a snapshot carries the broken cases
checks_case_level = for level in slc_tag slc_data slc_top; do \
  [ -f $(CHECKS_INPUTS)/$$level/layout/final.v ] && { echo $$level; break; }; done

flat_timing_run = FLAT_TOP=$(1) FLAT_INPUTS=$(CHECKS_INPUTS) FLAT_CORNER=$(2) FLAT_MARGIN=$(3) \
  FLAT_LIBRARIES=$(CHECKS_BUILD)/libraries timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads 2 -exit \
  scripts/flat_timing.tcl > $(4) 2>&1

flat-timing: checks-snapshot
	@mkdir -p $(CHECKS_BUILD)/flat_timing; tops=$$($(checks_tops)); \
	if [ -z "$$tops" ]; then echo "flat timing: cannot run, no level has a complete sign-off run"; exit 1; fi; \
	status=0; for top in $$tops; do for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat_timing/$${top}_$$corner.log; start=$$(date +%s); \
	  $(call flat_timing_run,$$top,$$corner,0,$$log); code=$$?; \
	  grep '^flat timing' $$log || echo "flat timing: $$top $$corner stopped with $$code"; \
	  echo "flat timing: $$top $$corner exit $$code in $$(( $$(date +%s) - start )) s"; \
	  if [ $$code -ne 0 ] || ! grep -q "^flat timing: PASS $$top" $$log; then status=1; fi; \
	done; done; echo "flat timing: levels run: $$tops"; exit $$status

# every level alone, the top with its partitions inside
scan-shift: checks-snapshot
	@tops=$$(for level in slc_data slc_tag slc_top; do [ -f $(CHECKS_INPUTS)/$$level/layout/final.v ] && echo $$level; done); \
	if [ -z "$$tops" ]; then echo "scan shift: cannot run, no level has a complete sign-off run"; exit 1; fi; \
	status=0; for top in $$tops; do start=$$(date +%s); \
	  simulator=icarus; [ $$top = slc_top ] && simulator=verilator; \
	  scripts/scan_shift --top $$top --inputs $(CHECKS_INPUTS) --out $(CHECKS_BUILD)/scan \
	    --simulator $$simulator --timeout $(CHECKS_TIMEOUT) || status=1; \
	  echo "scan shift: $$top in $$(( $$(date +%s) - start )) s"; \
	done; echo "scan shift: levels run: $$tops"; exit $$status

clock-check: checks-snapshot
	@tops=$$($(checks_tops)); \
	if [ -z "$$tops" ]; then echo "clock tree check: cannot run, no level has a complete sign-off run"; exit 1; fi; \
	status=0; for top in $$tops; do for corner in $(CLOCK_CORNERS); do start=$$(date +%s); \
	  scripts/clock_tree_check --top $$top --corner $$corner --inputs $(CHECKS_INPUTS) \
	    --libraries $(CHECKS_BUILD)/libraries --out $(CHECKS_BUILD)/clock --timeout $(CHECKS_TIMEOUT) || status=1; \
	  echo "clock tree check: $$top $$corner in $$(( $$(date +%s) - start )) s"; \
	done; done; echo "clock tree check: levels run: $$tops"; exit $$status

# each broken case must end in a miss (exit 1), not in a run that could not start (exit 2)

flat-timing-bad: checks-snapshot
	@mkdir -p $(CHECKS_BUILD)/cases; level=$$($(checks_case_level)); \
	[ -n "$$level" ] || { echo "flat-timing-bad: no level to break"; exit 1; }; \
	log=$(CHECKS_BUILD)/cases/flat_timing_$$level.log; \
	$(call flat_timing_run,$$level,SS,$$(cat tests/cases/flat_timing_floor_ps),$$log); code=$$?; \
	grep '^flat timing' $$log; \
	if [ $$code -eq 1 ] && grep -q "^flat timing: FAIL $$level" $$log; then echo "flat-timing-bad: the tightened floor failed"; \
	else echo "flat-timing-bad: exit $$code, the check did not fail as it must"; exit 1; fi

scan-shift-bad: checks-snapshot
	@mkdir -p $(CHECKS_BUILD)/cases; level=$$($(checks_case_level)); \
	[ -n "$$level" ] || { echo "scan-shift-bad: no level to break"; exit 1; }; \
	python3 tests/cases/scan_stuck_enable.py $(CHECKS_INPUTS)/$$level/layout/final.v \
	  $(CHECKS_BUILD)/cases/$${level}_stuck_enable.v 1000 || exit 1; \
	scripts/scan_shift --top $$level --inputs $(CHECKS_INPUTS) --out $(CHECKS_BUILD)/cases/scan \
	  --netlist $$level=$(CHECKS_BUILD)/cases/$${level}_stuck_enable.v --timeout $(CHECKS_TIMEOUT); code=$$?; \
	if [ $$code -eq 1 ]; then echo "scan-shift-bad: the stuck scan enable failed the shift"; \
	else echo "scan-shift-bad: exit $$code, the check did not fail as it must"; exit 1; fi

# the tightened limits, then a copy of the level whose first clock gate has its enable tied low
clock-check-bad: checks-snapshot
	@level=$$($(checks_case_level)); \
	[ -n "$$level" ] || { echo "clock-check-bad: no level to break"; exit 1; }; \
	scripts/clock_tree_check --top $$level --corner SS --inputs $(CHECKS_INPUTS) --libraries $(CHECKS_BUILD)/libraries \
	  --out $(CHECKS_BUILD)/cases/clock --limits tests/cases/clock_tree_tight.json --timeout $(CHECKS_TIMEOUT); code=$$?; \
	if [ $$code -eq 1 ]; then echo "clock-check-bad: the tightened limits failed"; \
	else echo "clock-check-bad: exit $$code, the check did not fail as it must"; exit 1; fi; \
	inputs=$(CHECKS_BUILD)/cases/clock_tied_off; rm -rf $$inputs; mkdir -p $$inputs/$$level/layout; \
	for other in slc_data slc_tag slc_top; do \
	  [ $$other = $$level ] || [ ! -d $(CHECKS_INPUTS)/$$other ] || ln -s $(abspath $(CHECKS_INPUTS))/$$other $$inputs/$$other; \
	done; \
	ln -s $(abspath $(CHECKS_INPUTS))/$$level/parasitics $$inputs/$$level/parasitics; \
	python3 tests/cases/clock_gate_tied_off.py $(CHECKS_INPUTS)/$$level/layout/final.v $$inputs/$$level/layout/final.v 0 \
	  || exit 1; \
	scripts/clock_tree_check --top $$level --corner SS --inputs $$inputs --libraries $(CHECKS_BUILD)/libraries \
	  --out $(CHECKS_BUILD)/cases/clock_tied_off --timeout $(CHECKS_TIMEOUT) | tee $$inputs.txt; code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 1 ] && grep -q '^clock tree check: miss, [0-9]* flops with no clock edge' $$inputs.txt; then \
	  echo "clock-check-bad: the flops behind the tied-off clock gate failed"; \
	else echo "clock-check-bad: exit $$code, the check did not fail on the tied-off clock gate as it must"; exit 1; fi

# the threshold share of every level's final layout in both revisions. The ECO top keeps the base top's netlist
# and layout and takes the ECO partition into its GDS alone, so its own cells are those of the base top's DEF.
THRESHOLD_LAYOUTS ?= build
THRESHOLD_LEFS = $(CELL_LEFS) $(foreach macro,$(MACROS_slc_data) $(MACROS_slc_tag),$(LEFS)/$(macro).lef) \
  $(foreach part,$(PARTITIONS),$(THRESHOLD_LAYOUTS)/$(part)/views/$(part).lef)
THRESHOLD_LEVELS = slc_data=$(THRESHOLD_LAYOUTS)/slc_data/final.def slc_tag=$(THRESHOLD_LAYOUTS)/slc_tag/final.def \
  slc_top=$(THRESHOLD_LAYOUTS)/slc_top/final.def slc_data_eco=$(THRESHOLD_LAYOUTS)/slc_data_eco/final.def \
  slc_top_eco=$(THRESHOLD_LAYOUTS)/slc_top/final.def

slvt:
	@mkdir -p $(CHECKS_BUILD); \
	python3 scripts/threshold_share.py $(foreach level,$(THRESHOLD_LEVELS),--layout $(level)) --lefs $(THRESHOLD_LEFS) \
	  | tee $(CHECKS_BUILD)/threshold_share.txt; exit $${PIPESTATUS[0]}

slvt-bad:
	@mkdir -p $(CHECKS_BUILD)/cases; \
	python3 scripts/threshold_share.py --layout slc_data=tests/cases/threshold_bad.def --lefs $(CELL_LEFS) \
	  | tee $(CHECKS_BUILD)/cases/threshold_share.txt; code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 1 ] && grep -q '^threshold share: slc_data .* FAIL ' $(CHECKS_BUILD)/cases/threshold_share.txt; then \
	  echo "slvt-bad: the SLVT share over 25% failed"; \
	else echo "slvt-bad: exit $$code, the check did not fail as it must"; exit 1; fi
